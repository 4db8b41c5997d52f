# Failing setup endpoints of one mode at the slow corner on a saved stage, by path class: count, TNS, worst slack
# and worst path of each class, and the cells that lie on the failing paths against the SLVT budget (28% of the
# cells). Each endpoint counts once, with its worst path; its cells are those of that path. SLACK_MAX (ps, 0 by
# default) widens the report to the endpoints within that slack; their TNS then sums only the negative slacks.

read_db $::env(LAYOUT_DB)
foreach lib $::env(CHECK_LIB_FILES) { read_liberty $lib }
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { utl::error FLW 990 "Unknown parasitics '$::env(PARASITICS)'" }
}

# Class of a path from its start and end: ports by interface, then macro reads, macro inputs (write data apart from
# address and enables, which pass the collar mux), the squash fan-out of the registered branch inputs, BIST, the
# APB side and rename and the queue; the rest by the unit of its end.
proc port_class {name} {
  foreach {pattern class} {
    {disp_*} {port disp/rob} {rob_*} {port disp/rob} {br_*} {port br} {mu_*} {port mu}
    {ld_*} {port ld/st} {st_*} {port ld/st} {scan_*} {port scan} {apb_*} {port apb}
  } {
    if {[string match $pattern $name]} { return $class }
  }
  return "port other"
}

proc path_class {start start_is_port end end_is_port} {
  if {$start_is_port} { return [port_class $start] }
  if {$end_is_port} { return [port_class $end] }
  if {[regexp {u_macro/} $start]} { return "macro read" }
  if {[regexp {u_macro/(\w+)} $end -> pin]} {
    if {[regexp {^(wd_in|wdata_in|wmask_in)} $pin]} { return "write fan-out" }
    return "macro address"
  }
  # The branch inputs are registered in rename as res_valid, res_mispredict and res_tag.
  if {[regexp {^u_rename\.res_} $start]} { return "squash fan-out" }
  if {[regexp {bist|u_bist} $start] || [regexp {bist|u_bist} $end]} { return "BIST" }
  if {[regexp {^(u_apb|u_core_regs|u_rst_apb)} $start] || [regexp {^(u_apb|u_core_regs|u_rst_apb)} $end]} {
    return "APB crossing"
  }
  if {[regexp {^(u_rename|u_iq)} $end]} { return "rename and queue" }
  return "other [lindex [split $end .] 0]"
}

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
  -sort_by_slack]
set classes {}
set failing_cells [dict create]
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_is_port [expr {[get_property $start_pin is_port]}]
  set end_is_port [expr {[get_property $end_pin is_port]}]
  set slack [get_property $path slack]
  set class [path_class $start $start_is_port $end $end_is_port]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 tns 0.0 worst $slack start $start end $end]
  }
  dict with classes $class {
    incr count
    set tns [expr {$tns + min($slack, 0.0)}]
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set failing_cells [get_full_name $cell] 1
  }
}

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
}

puts "MODE $::env(MODE) STAGE [file rootname [file tail $::env(LAYOUT_DB)]] setup endpoints at SS with slack under\
  $slack_max ps"
puts [format "%-22s %9s %12s %11s  %s" class endpoints "TNS (ps)" "worst (ps)" "worst path"]
set total 0
set total_tns 0.0
foreach class [lsort [dict keys $classes]] {
  dict with classes $class {
    puts [format "%-22s %9d %12.1f %11.1f  %s -> %s" $class $count $tns $worst $start $end]
    incr total $count
    set total_tns [expr {$total_tns + $tns}]
  }
}
puts [format "%-22s %9d %12.1f" all $total $total_tns]
set on_paths [dict size $failing_cells]
puts [format "cells on these paths: %d of %d standard cells (%.1f%%), against the SLVT budget of 28%% (%d cells)" \
  $on_paths $cells [expr {100.0 * $on_paths / max($cells, 1)}] [expr {int(0.28 * $cells)}]]
