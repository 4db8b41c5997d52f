# Scan chains of a placed or routed layout: netlist for simulation and the order of every chain

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Netlist without the cells that hold no logic
# Fill, decap and tap cells have no model for the simulator, and the routed layout has some 200,000 of them.
set no_logic {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend no_logic [$master getName] }
  }
}
write_verilog -remove_cells $no_logic $::env(NETLIST)

set block [ord::get_db_block]
set chain_count 16
set failures 0
set visited_all {}

# Scan inputs on a net, found through buffers and inverters
# Returns {kind pin inversions} for every SI pin and every scan output port that the net reaches.
proc scan_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $iterm $inversions]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] $inversions]
      }
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inversions + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

# Walk each chain from its input port
set lengths {}
set inverting {}
set order [open $::env(CHAIN_ORDER) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set inversions 0
  set flops {}
  set visited {}
  set end ""
  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set names [lmap load $loads { [lindex $load 1] getName }]
      puts "SCAN FAIL: chain $chain after [llength $flops] flops reaches [llength $loads] scan inputs or outputs: $names"
      incr failures
      break
    }
    lassign [lindex $loads 0] kind load extra
    incr inversions $extra
    if {$kind eq "port"} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {[dict exists $visited [$inst getName]]} {
      puts "SCAN FAIL: chain $chain loops back to [$inst getName]"
      incr failures
      break
    }
    dict set visited [$inst getName] 1
    dict set visited_all [$inst getName] 1
    lappend flops [$inst getName]

    # Every flop of the kit's scan family drives the chain from QN
    incr inversions
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "SCAN FAIL: chain $chain stops at [$inst getName], whose QN is open"
      incr failures
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    puts "SCAN FAIL: chain $chain starts at scan_in\[$chain\] but ends at $end"
    incr failures
  }
  lappend lengths [llength $flops]
  lappend inverting [expr {$inversions % 2}]
  puts $order "chain $chain length [llength $flops] inverting [expr {$inversions % 2}]"
  foreach flop $flops { puts $order "  $flop" }
}
close $order

# Chain table for the testbench
set header [open $::env(CHAIN_HEADER) w]
puts $header "// Written by scripts/scan_shift/chains.tcl from [file tail $::env(LAYOUT_DEF)]"
puts $header "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTING \[16\] = '{[join $inverting {, }]};"
close $header

# Scan flops left off every chain, and flops without scan
set unchained 0
set plain {}
set observers 0
set observers_chained 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string first obs_q [$inst getName]] >= 0} {
    incr observers
    if {[dict exists $visited_all [$inst getName]]} { incr observers_chained }
  }
  if {[string match SDF* [$master getName]]} {
    if {![dict exists $visited_all [$inst getName]]} {
      if {$unchained < 10} { puts "SCAN FAIL: [$inst getName] is on no chain" }
      incr unchained
    }
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {$unchained > 0} {
  puts "SCAN FAIL: $unchained scan flops on no chain"
  incr failures
}
if {$observers == 0 || $observers_chained < $observers} {
  puts "SCAN FAIL: [expr {$observers - $observers_chained}] of $observers collar observation flops on no chain"
  incr failures
}
puts "Scan chains: lengths [join $lengths { }], [tcl::mathfunc::max {*}$lengths] at most, [llength $plain] flops without scan"
puts "Observation flops on chains: $observers_chained of $observers"
foreach name $plain { puts "  without scan: $name" }
if {$failures > 0} {
  puts "SCAN FAIL: $failures faults in the chain structure"
  exit 1
}
