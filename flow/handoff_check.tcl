# Read-back of the hand-off views against the netlist's ports

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Netlist
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS)] { read_lef $lef }
read_verilog $::env(HANDOFF_NETLIST)
link_design mxiq
set block [ord::get_db_block]

# A master without a signal pin (fill, decap, tap) is physical-only and must be left out.
set masters {}
foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
set macros 0
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
  if {![llength $signals]} { fail "netlist: $count instances of the physical-only $name" }
  if {[$master isBlock]} { incr macros $count }
}
puts "netlist: [llength [$block getInsts]] instances, $macros macros, [llength [$block getBTerms]] ports"
if {$macros != 18} { fail "netlist: $macros macros, not 18" }

set ports {}
foreach bterm [$block getBTerms] { dict set ports [$bterm getName] [string tolower [$bterm getIoType]] }

# Abstract
read_lef $::env(HANDOFF_LEF)
set abstract [[ord::get_db] findMaster mxiq]
if {$abstract eq "NULL"} {
  fail "abstract: no macro mxiq"
} else {
  puts "abstract: [$abstract getType], [expr {[$abstract getWidth] / 1000.0}] x [expr {[$abstract getHeight] / 1000.0}] um"
  set found {}
  set layers {}
  foreach mterm [$abstract getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
      puts "abstract: supply $name, [llength $shapes] shapes on [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]"
      continue
    }
    dict set found $name 1
    if {![dict exists $ports $name]} {
      fail "abstract: pin $name is no port of the netlist"
      continue
    }
    if {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} { fail "abstract: pin $name has the wrong direction" }
    set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $shapes]} { fail "abstract: pin $name has no shape" }
    foreach box $shapes { dict incr layers [[$box getTechLayer] getName] }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $found $name]} { fail "abstract: port $name has no pin" }
  }
  puts "abstract: [dict size $found] signal pins, shapes by layer: $layers"
  puts "abstract: obstructions on [lmap box [$abstract getObstructions] { [$box getTechLayer] getName }]"
}

# Timing models
foreach model $::env(HANDOFF_MODELS) {
  set library [file rootname [file tail $model]]
  read_liberty $model
  set cell [get_lib_cells -quiet $library/mxiq]
  if {$cell eq ""} {
    fail "$library: no cell mxiq"
    continue
  }
  set found {}
  foreach pin [get_lib_pins $library/mxiq/*] {
    if {[$pin is_bus]} continue
    set name [get_name $pin]
    dict set found $name 1
    if {![dict exists $ports $name]} {
      fail "$library: pin $name is no port of the netlist"
    } elseif {[get_property $pin direction] ne [dict get $ports $name]} {
      fail "$library: pin $name has the wrong direction"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $found $name]} { fail "$library: port $name has no pin" }
  }
  foreach clock {clk pclk} {
    if {![get_property [get_lib_pins $library/mxiq/$clock] is_clock]} { fail "$library: $clock is no clock pin" }
  }
  puts "$library: [dict size $found] pins"
}

# Constraints of each mode on the netlist as delivered
# Every object that a written SDC names must be found in that netlist, as at the integrating level, so each query
# that matches nothing fails.
foreach lib $::env(HANDOFF_CELL_LIBS) { read_liberty $lib }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::handoff_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::handoff_COMMAND {*}$args]
    if {![llength $found]} { fail "constraints $::constraints: COMMAND $args matches nothing" }
    return $found
  }]
}
foreach sdc $::env(HANDOFF_SDCS) {
  set constraints [file tail $sdc]
  set before $failures
  if {[catch {read_sdc $sdc} message]} { fail "constraints $constraints: $message" }
  if {$failures == $before} { puts "constraints $constraints: every object found in the netlist" }
}

if {$failures} {
  puts "handoff check: $failures failures"
  exit 1
}
puts "handoff check: every view reads back"
