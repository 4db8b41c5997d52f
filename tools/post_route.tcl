# Router hook after detailed routing: timing repair on extracted parasitics

# Hold into the macros loses some 25 ps at the fast corner between global and detailed routing, once the wires to
# the macro clock pins are routed, so hold is repaired again here. The router's own command extracts, repairs,
# routes the changes and undoes a round that loses.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 5
