# After the clock tree: macros onto the register tree, port budgets against the built tree, then timing repair

set block [ord::get_db_block]

# Driver of a net's clock, back through buffers and inverters; a clock gate on the way ends the search
proc ungated_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { return "" }
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set net $input
  }
  return ""
}

# Leaf nets of the ungated tree, each with the register clock pins that it drives
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  dict lappend leaves [[$pin getNet] getName] $pin
}
set sources {}
dict for {name sinks} $leaves {
  set net [$block findNet $name]
  if {[$net getFirstOutput] eq "NULL"} continue
  dict set sources $name [ungated_source $net]
}

# Each macro gets a clock buffer of its own, a copy of the driver of the leaf whose nearest register lies closest
# to its clock pin, fed from the same net as that driver. A macro clock pin loads as much as fifty registers, so
# hung on the leaf itself it made the leaf and its registers late against the rest of the tree, and hold repair
# padded every path into them.
set macro_buffers 0
foreach entry $::macro_clock_pins {
  lassign $entry pin root
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  dict for {net sinks} $leaves {
    if {![dict exists $sources $net] || [dict get $sources $net] ne $root} continue
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No leaf of the $root tree for macro [[$pin getInst] getName]"
  }
  set leaf [$block findNet $best]
  set driver [[$leaf getFirstOutput] getInst]
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  if {![regexp {^BUF} [[$driver getMaster] getName]] || $input eq ""} {
    $pin connect $leaf
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} "[[$pin getInst] getName]_[[$pin getMTerm] getName]" _]
  set buffer [odb::dbInst_create $block [$driver getMaster] "clock_buffer_$name"]
  set net [odb::dbNet_create $block "clock_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set group [$block findGroup "collar_[regsub {\.u_ram\.u_macro$} [[$pin getInst] getName] {}]"]
  if {$group ne "NULL"} { $group addInst $buffer }
  incr macro_buffers
}
# Spare flops onto the leaf whose nearest register lies closest to them
set clock_net [[$block findBTerm clk] getNet]
foreach pin $::spare_clock_pins {
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set best_distance 1e18
  dict for {net sinks} $leaves {
    if {![dict exists $sources $net] || [dict get $sources $net] ne [$clock_net getName]} continue
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 984 "No leaf of the clk tree for spare flop [[$pin getInst] getName]"
  }
  $pin connect [$block findNet $best]
}
puts "Clock tree: [llength $::spare_clock_pins] spare flops on the nearest leaves"

global_connect
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins on $macro_buffers buffers of their own beside the register leaves"

# Core reset synchronizer
# Its fence at the west edge lies at the end of a branch, where the leaf comes some 80 ps after the mean arrival.
# Its flops launch the reset gating of every output valid and ready, so they are clocked one level up the tree.
foreach inst [$block getInsts] {
  if {![string match u_rst_core.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set pin [$inst findITerm CLK]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  $pin disconnect
  $pin connect $parent
  puts "Clock tree: [$inst getName] clocked from [$parent getName]"
}

# Scan chains in the order of the tree, ahead of hold repair
if {$::env(SCAN_RESTITCH)} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
  estimate_parasitics -placement
  repair_design
}

# Port budgets and repair: setup first, with the setup-only thresholds, then hold without them
source [file join [file dirname [info script]] setup_vts.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
with_setup_vts { repair_timing_helper -setup }
repair_timing_helper -hold
source [file join [file dirname [info script]] collar_fence.tcl]
detailed_placement
