# Hold repair of the shift mode on the clock tree stage

# The flow's own constraints keep test mode off, so the scan paths into the APB flops behind the test clock mux
# and the reset removal checks of test mode are repaired here, against the shift constraints at both corners.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement

write_db $::env(LAYOUT_DB)
