# Scan chains stitched again after the clock tree, in the order of the tree
#
# Stitched by location before the tree exists, neighbours on a chain often hang on different leaves whose clock
# paths part long before the flops, and shift hold repair pads those links. Each chain keeps its flops, its ports
# and its stripe; only the order within it changes, so that flops on one leaf, and leaves on one branch, follow
# each other.

set block [ord::get_db_block]

# Clock cells from the root down to a flop
proc restitch_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set input "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input [$iterm getNet] }
    }
    set net $input
  }
  return $path
}

# Scan inputs that a net reaches, through buffers and inverters
proc restitch_scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $cell
    } elseif {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      lappend loads {*}[restitch_scan_loads [[$cell findITerm Y] getNet]]
    }
  }
  return $loads
}

# A net that nothing reads any more goes, with the buffers that drove only it
proc restitch_remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    set cell [$driver getInst]
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { restitch_remove_dead $input }
    return
  }
  odb::dbNet_destroy $net
}

# Number of pins that a net reaches: input pins of cells and ports
proc restitch_net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Pin that the last flop of a chain drives towards its scan output, and the inverters that lie between them beyond
# that pin. The walk goes from the port through buffers, delay cells and inverters towards the flop. The pin is the
# one nearest the flop whose path to the port reads nothing else: from the first net that other logic reads too,
# the cells on the way serve the function as well, and they keep their inputs. Without that bound, a chain whose
# last flop reached its port through the function's own inverters (run r24, scan_out[6] behind
# u_core_regs.ack_data_q[4]) had those inverters moved onto the new last flop, and the APB read data with them.
proc restitch_end_pin {chain last_flop} {
  set pin [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set net [$pin getNet]
  set end_pin $pin
  set shared 0
  set inverters 0
  while 1 {
    if {[restitch_net_loads $net] > 1} { set shared 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 993 "scan_out\[$chain\] is not driven from the last flop of its chain"
    }
    set cell [$driver getInst]
    if {[$cell getName] eq [$last_flop getName]} { return [list $end_pin $inverters] }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      utl::error FLW 994 "[$cell getName] between the chain and scan_out\[$chain\] is no buffer, delay cell or inverter"
    }
    if {$shared && [string match INV* [[$cell getMaster] getName]]} { incr inverters }
    set pin [$cell findITerm A]
    if {!$shared} { set end_pin $pin }
    set net [$pin getNet]
  }
}

# Chains as they stand, from each scan input
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops [restitch_scan_loads $port_net]
  if {[llength $flops] != 1} {
    utl::error FLW 991 "scan_in\[$chain\] reaches [llength $flops] scan inputs, not one"
  }
  set order $flops
  while 1 {
    set output [[lindex $order end] findITerm QN]
    if {[$output getNet] eq "NULL"} break
    set next [restitch_scan_loads [$output getNet]]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      utl::error FLW 992 "[[lindex $order end] getName] feeds [llength $next] scan inputs"
    }
    lappend order [lindex $next 0]
  }
  lappend chains $order
}

# New order and wiring
set lengths {}
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set first_si [[lindex $flops 0] findITerm SI]
  set chain_in [$first_si getNet]
  lassign [restitch_end_pin $chain [lindex $flops end]] end_pin end_inverters

  # The APB flops lead, as in the first stitch, and a chain must not end on a synchronizer's first stage.
  set keyed {}
  foreach flop $flops {
    set path [restitch_clock_path $flop]
    set apb [expr {[lsearch -glob $path u_clk_mux*] >= 0}]
    lappend keyed [list $flop [expr {!$apb}] [join $path " "]]
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order [lmap entry $keyed { lindex $entry 0 }]
  if {[string match *meta_q* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { dict set old_nets [[$si getNet] getName] 1 }
    $si disconnect
  }
  dict set old_nets [[$end_pin getNet] getName] 1
  $end_pin disconnect

  [[lindex $order 0] findITerm SI] connect $chain_in
  for {set index 1} {$index < [llength $order]} {incr index} {
    set output [[lindex $order [expr {$index - 1}]] findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_order$index"]
      $output connect $net
    }
    [[lindex $order $index] findITerm SI] connect $net
  }
  set output [[lindex $order end] findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${chain}_end_order"]
    $output connect $net
  }
  # The new last flop reaches the port with the polarity that the old one had: an inverter of its own stands in for
  # an odd number of the function's inverters that the chain no longer passes.
  if {$end_inverters % 2} {
    set inverter [odb::dbInst_create $block $scan_inverter "scan_chain${chain}_end_inverter"]
    if {$end_pin eq [$block findBTerm "scan_out\[$chain\]"]} {
      set box [$end_pin getBBox]
      set location [list [$box xMin] [$box yMin]]
    } else {
      set location [[$end_pin getInst] getLocation]
    }
    $inverter setLocation {*}$location
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_chain${chain}_end_inverted"]
    [$inverter findITerm Y] connect $net
    puts "Scan restitch: chain $chain ends through its own inverter, past [expr {$end_inverters}] of the function's"
  }
  $end_pin connect $net

  foreach name [dict keys $old_nets] {
    set old [$block findNet $name]
    if {$old ne "NULL"} { restitch_remove_dead $old }
  }
  lappend lengths [llength $order]
}
puts "Scan restitch: 16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, in the order of the tree"
