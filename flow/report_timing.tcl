# Timing of one mode at one corner on a saved stage

read_db $::env(LAYOUT_DB)
foreach lib $::env(CHECK_LIB_FILES) { read_liberty $lib }

# Behind the tree the port budgets count from the mean clock arrival, which the SDC finds once this is set.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(LAYOUT_DB)]_$::env(MODE)_$::env(TIMING_CORNER).spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
}

puts "MODE $::env(MODE) CORNER $::env(TIMING_CORNER) STAGE [file rootname [file tail $::env(LAYOUT_DB)]]"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1
