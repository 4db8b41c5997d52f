# Design repair of global placement, by the limit that each repaired net broke
# The repair buffers carry no mark of their cause, so we take them out again on the placed database, which gives
# back each original net with its loads where placement put them, and read the limits that the net breaks alone.
# A net that breaks none was buffered for timing, not for a limit.

read_db $::env(LAYOUT_DB)
foreach lib $::env(CHECK_LIB_FILES) { read_liberty $lib }
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(LAYOUT_DB)]]

# Cells of the stage before, from the cell breakdown's lists
set earlier {}
set channel [open $::env(EARLIER_CELLS)]
while {[gets $channel line] >= 0} { dict set earlier [lindex $line 0] 1 }
close $channel
if {![dict size $earlier]} { utl::error FLW 971 "No cells in $::env(EARLIER_CELLS)" }

# Repair buffers of this stage
set repair {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $earlier $name] || ![string match $::env(REPAIR_PATTERN) $name]} continue
  dict set repair $name 1
}
if {![dict size $repair]} { utl::error FLW 972 "No repair buffers matching $::env(REPAIR_PATTERN) at $stage" }
puts "Repair buffers at $stage: [dict size $repair]"

# Original nets
# Each repair tree hangs below a net whose driver is no repair cell. Its leaf loads are joined to that net again and
# the tree's cells are deleted. Inverting cells are deleted with the rest, since only the loads and the wire count
# for the limits.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc net_driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getName] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

proc tree_below {net} {
  set cells {}
  set loads {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::repair [$inst getName]]} {
      lappend cells $inst
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lassign [tree_below $below] more_cells more_loads more_ports
        lappend cells {*}$more_cells
        lappend loads {*}$more_loads
        lappend ports {*}$more_ports
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend ports $bterm }
  }
  list $cells $loads $ports
}

set roots {}
foreach name [dict keys $repair] {
  set net [input_net [$block findInst $name]]
  if {$net eq "NULL"} { utl::error FLW 973 "Repair cell $name has no input net" }
  set driver [net_driver_name $net]
  if {$driver eq ""} { utl::error FLW 977 "Net [$net getName] into $name has no driver" }
  set first_output [$net getFirstOutput]
  if {$first_output ne "NULL" && [dict exists $repair [[$first_output getInst] getName]]} continue
  dict set roots [$net getName] $driver
}

set buffers_of {}
set removed 0
dict for {net_name driver} $roots {
  set net [$block findNet $net_name]
  lassign [tree_below $net] cells loads ports
  set old_nets {}
  foreach cell $cells {
    set below [output_net $cell]
    if {$below ne "NULL"} { lappend old_nets $below }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach bterm $ports {
    if {[$bterm getNet] ne $net} {
      $bterm disconnect
      $bterm connect $net
    }
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
    incr removed
  }
  foreach old $old_nets {
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  dict set buffers_of $net_name [llength $cells]
}
if {$removed != [dict size $repair]} {
  utl::error FLW 974 "$removed of [dict size $repair] repair cells lay in the trees below their original nets"
}
puts "Repaired nets: [dict size $buffers_of]"
estimate_parasitics -placement

# Limits broken, read from the checker's list of violators
proc violators {kind} {
  sta::with_output_to_variable text "report_check_types -$kind -violators"
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> pin]} { dict set pins $pin 1 }
  }
  return $pins
}

set broken {}
foreach {kind label} {max_fanout fanout max_capacitance capacitance max_slew slew} {
  set pins [violators $kind]
  puts "Violating pins of $label: [dict size $pins]"
  foreach pin [dict keys $pins] {
    set object [get_pins -quiet $pin]
    if {![llength $object]} { set object [get_ports -quiet $pin] }
    if {![llength $object]} { utl::error FLW 976 "Violating pin $pin of $label not found" }
    set net_name [get_full_name [get_nets -of_objects $object]]
    if {$net_name ne ""} { dict set broken $net_name $label 1 }
  }
}

proc net_span {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} { return [list 0 0.0] }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { set box [[$iterm getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {![llength $xs]} { return [list $loads 0.0] }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
  list $loads $span
}

# Each repaired net by the first limit it breaks, fanout before capacitance before slew
set report [open $::env(REPAIR_REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}
set rows {}
set classes {}
foreach net_name [dict keys $buffers_of] {
  set root [dict get $roots $net_name]
  lassign [net_span $net_name] loads span
  set class "no limit broken"
  if {[dict exists $broken $net_name]} {
    foreach label {fanout capacitance slew} {
      if {[dict exists $broken $net_name $label]} { set class $label; break }
    }
  }
  set count [dict get $buffers_of $net_name]
  dict incr classes $class $count
  lappend rows [list $count $root $net_name $loads $span $class [join [dict keys [expr {[dict exists $broken $net_name] ? [dict get $broken $net_name] : {}}]] ,]]
}

say "Design repair of $stage by the limit that each net broke without its repair buffers ($::env(MODE_SDC),"
say "slow corner, placement parasitics). Loads and span (half perimeter, um) are those of the original net."
say ""
say [format "%-18s %8s %8s %10s %10s" class nets buffers "loads med" "span med"]
foreach class {fanout capacitance slew "no limit broken"} {
  set class_rows [lsearch -all -inline -index 5 $rows $class]
  set buffers 0
  set loads {}
  set spans {}
  foreach row $class_rows {
    incr buffers [lindex $row 0]
    lappend loads [lindex $row 3]
    lappend spans [lindex $row 4]
  }
  set median_loads "-"
  set median_span "-"
  if {[llength $loads]} {
    set median_loads [lindex [lsort -integer $loads] [expr {[llength $loads] / 2}]]
    set median_span [format %.1f [lindex [lsort -real $spans] [expr {[llength $spans] / 2}]]]
  }
  say [format "%-18s %8d %8d %10s %10s" $class [llength $class_rows] $buffers $median_loads $median_span]
}
say [format "%-18s %8d %8d" total [llength $rows] [dict size $repair]]
say ""
say "Nets that took the most repair buffers:"
say [format "%8s %7s %8s  %-24s %s" buffers loads span limits "driver pin"]
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$::env(REPAIR_TOP) - 1}]] {
  lassign $row count root net_name loads span class limits
  if {$limits eq ""} { set limits none }
  say [format "%8d %7d %8.1f  %-24s %s" $count $loads $span $limits $root]
}
close $report
puts "repair causes: complete"
