# Clock arrival, macro skew and port register spread of the routed block

if {[info exists ::env(STA_COMMANDS)]} { source $::env(STA_COMMANDS) }

read_db $::env(LAYOUT_DB)
foreach lib $::env(CORNER_LIB_FILES) { read_liberty $lib }
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(SKEW_REPORT) w]
set failures 0
proc fail {message} {
  puts $::report "FAIL $message"
  incr ::failures
}

# Arrival midway between early and late, so that the OCV derates cancel, as for the port budgets
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no arrival at [get_full_name $pin] ($early, $late)"
    return {}
  }
  expr {($early + $late) / 2.0}
}

proc spread {times} {
  set sorted [lsort -real $times]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  list [llength $times] $low $high [expr {$high - $low}] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}

puts $report "Clock arrival at corner $::env(CORNER), mode [file rootname [file tail $::env(MODE_SDC)]], from $::env(LAYOUT_DB)"
puts $report "Times in ps, midway between early and late arrival."
puts $report ""

# Sinks of each clock
# register: instance -> {clock arrival}; macro_pins: pin -> {clock arrival instance pin name}
# A macro's write clock has no clock-to-output arc, so macro clock pins are taken from the macros themselves.
set register {}
set macro_pins {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_full_name [$pin instance]]
  if {[dict exists $macro_masters [get_property [$pin instance] ref_name]]} {
    dict set macros $inst 1
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] has clocks {$clocks}"
    continue
  }
  set time [arrival $pin]
  if {$time ne ""} { dict set register $inst [list [lindex $clocks 0] $time] }
}
foreach inst [dict keys $macros] {
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
      fail "[get_full_name $pin] has clocks {$clocks}"
      continue
    }
    set time [arrival $pin]
    if {$time ne ""} { dict set macro_pins [get_full_name $pin] [list [lindex $clocks 0] $time $inst [get_name $pin]] }
  }
}

puts $report [format "%-6s %-10s %6s %8s %8s %8s %8s" clock sinks count min max spread mean]
set mean {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set register_times {}
  foreach entry [dict values $register] {
    if {[lindex $entry 0] eq $clock} { lappend register_times [lindex $entry 1] }
  }
  set macro_times {}
  foreach entry [dict values $macro_pins] {
    if {[lindex $entry 0] eq $clock} { lappend macro_times [lindex $entry 1] }
  }
  foreach {sinks times} [list registers $register_times macros $macro_times] {
    if {![llength $times]} {
      puts $report [format "%-6s %-10s %6d" $clock $sinks 0]
      continue
    }
    lassign [spread $times] count low high width average
    puts $report [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $sinks $count $low $high $width $average]
    if {$sinks eq "registers"} { dict set mean $clock $average }
  }
}
if {![dict size $register]} { fail "no register clock pins" }
if {![dict size $macro_pins]} { fail "no macro clock pins" }
puts $report ""

# Skew from the registers that feed each macro's address, data and enable pins
# A macro with two clocks (the register file's rclk and wclk) samples each input on the clock of its first letter.
puts $report "Skew is the macro's arrival less the feeding register's; positive when the macro is clocked later."
puts $report [format "%-48s %-5s %8s %7s %8s %8s %8s %8s" "macro clock pin" clock arrival feeders earliest latest "skew min" "skew max"]
set skews {}
dict for {name entry} $macro_pins {
  lassign $entry clock time inst pin_name
  set clock_pins {}
  foreach other [dict values $macro_pins] {
    if {[lindex $other 2] eq $inst} { lappend clock_pins [lindex $other 3] }
  }
  set sampled {}
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    set input [get_name $pin]
    if {$input in $clock_pins} continue
    if {[llength $clock_pins] > 1 && [string index $input 0] ne [string index $pin_name 0]} continue
    lappend sampled $pin
  }
  set feeder_times {}
  foreach start [all_fanin -to $sampled -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set feeder [get_full_name [$start instance]]
    if {[dict exists $register $feeder]} { lappend feeder_times [lindex [dict get $register $feeder] 1] }
  }
  if {![llength $feeder_times]} {
    fail "no registers feed $name"
    continue
  }
  lassign [spread $feeder_times] count low high
  set skew_low [expr {$time - $high}]
  set skew_high [expr {$time - $low}]
  lappend skews $skew_low $skew_high
  puts $report [format "%-48s %-5s %8.1f %7d %8.1f %8.1f %8.1f %8.1f" $name $clock $time $count $low $high $skew_low $skew_high]
}
if {[llength $skews]} {
  puts $report [format "macro skew over all macros: %.1f to %.1f" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
}
puts $report ""

# Port registers against the mean arrival of their clock's registers
# The test and reset inputs are constant or asynchronous in this mode and have no budget against the clock.
set window $::env(PORT_WINDOW)
set clk_period [get_property [get_clocks clk] period]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {test_mode scan_en rst_n presetn}} { lappend data_inputs $port }
}
set port_registers {}
foreach end [all_fanout -from $data_inputs -endpoints_only -flat] {
  set inst [get_full_name [$end instance]]
  if {[dict exists $register $inst] || [dict exists $macros $inst]} { dict set port_registers $inst 1 }
}
foreach start [all_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $start is_port]} continue
  set inst [get_full_name [$start instance]]
  if {[dict exists $register $inst] || [dict exists $macros $inst]} { dict set port_registers $inst 1 }
}

# Each clock gets the same share of its period as clk gets in the window.
puts $report [format "%-6s %6s %8s %8s %8s %8s %8s" clock count mean earliest latest window outside]
set offsets {}
foreach clock [dict keys $mean] {
  set clock_window [expr {$window * [get_property [get_clocks $clock] period] / $clk_period}]
  set count 0
  set outside 0
  set low Inf
  set high -Inf
  foreach inst [dict keys $port_registers] {
    if {[dict exists $register $inst]} {
      lassign [dict get $register $inst] inst_clock time
    } else {
      set inst_clock ""
      dict for {pin entry} $macro_pins {
        if {[lindex $entry 2] eq $inst} { lassign $entry inst_clock time }
      }
    }
    if {$inst_clock ne $clock} continue
    set offset [expr {$time - [dict get $mean $clock]}]
    incr count
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    lappend offsets [list $offset $clock $inst]
    if {abs($offset) > $clock_window} { incr outside }
  }
  if {!$count} {
    fail "no port registers on $clock"
    continue
  }
  puts $report [format "%-6s %6d %8.1f %+8.1f %+8.1f %8.1f %8d" $clock $count [dict get $mean $clock] $low $high $clock_window $outside]
  if {$outside} { fail "$outside port registers on $clock lie outside $clock_window ps of the mean arrival" }
}
puts $report ""
puts $report "Port registers furthest from the mean:"
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $offsets { list [expr {abs([lindex $entry 0])}] {*}$entry }]] 0 9] {
  lassign $entry size offset clock inst
  puts $report [format "  %+7.1f %-5s %s" $offset $clock $inst]
}
puts $report ""

if {$failures} {
  puts $report "clock skew $::env(CORNER): FAIL ($failures)"
  close $report
  exit 1
}
puts $report "clock skew $::env(CORNER): PASS"
close $report
