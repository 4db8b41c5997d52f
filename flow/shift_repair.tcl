# Repair of the shift mode on the clock tree stage

# The flow's own constraints keep test mode off, so the paths that only test mode opens are repaired here against
# the shift constraints: the scan paths into the APB flops behind the test clock mux, the reset removal checks of
# test mode, and the tester's resets through the synchronizers' bypass to the gating of the outputs, which must
# reach an output within the 1 ns that the reset's input delay and the output's budget leave of the 10 ns period.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Setup is repaired on the paths that fail alone: with the 10 ns shift period every other path has slack to give,
# and a repair of the whole design resized 12,422 cells, most of them to a slower threshold, against timing that
# only the functional modes hold.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -few_cells -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement

write_db $::env(LAYOUT_DB)
