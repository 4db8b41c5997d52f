# Router hook after detailed routing: timing repair on extracted parasitics, under the flow's constraints and then
# under those of the shift mode

# Setup first, with the thresholds that the project keeps for setup repair (flow/setup_vts.tcl), and with neither
# hold nor design repair, which must not take them.
source [file join [file dirname [info script]] .. flow setup_vts.tcl]
with_setup_vts {
  repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -skip_hold -skip_design
}

# Hold into the macros loses some 25 ps at the fast corner between global and detailed routing, once the wires to
# the macro clock pins are routed, so hold is repaired again here. The router's own command extracts, repairs,
# routes the changes and undoes a round that loses.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 5

# The flow's constraints keep test mode off, so the paths that only test mode opens were last repaired on the tree's
# placement (flow/shift_repair.tcl), and routing can take that back: the scan links into the APB flops behind the
# test clock mux, and the tester's reset through the synchronizers' bypass to the output gating. They are repaired
# once more under the shift constraints. A new first mode drops the flow's constraints; the database keeps none, so
# the later stages read the flow's again.
set_mode shift
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 5

# The test mode's port is held by case analysis in every mode, so no repair so far has seen the slew on the wires
# that it drives, and sign-off checks slew there all the same. A last pass under the shift constraints, with test
# mode left free, repairs the limits and the setup of the 10 ns period, and leaves hold to the passes above.
unset_case_analysis [get_ports test_mode]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -skip_hold
