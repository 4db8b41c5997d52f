# Scan description of a placed or routed layout, and its netlist for the scan shift simulation

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(LAYOUT_DEF)
read_sdc $::env(SHIFT_SDC)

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
set failures 0

proc fail {message} {
  puts "SCAN FAIL: $message"
  incr ::failures
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_scan_flop {inst} {
  string match SDF* [master_of $inst]
}

proc is_clock_gate {inst} {
  string match ICG* [master_of $inst]
}

# Buffers and inverters are passed through by every trace below
proc inversion_of {inst} {
  set master [master_of $inst]
  if {[regexp {^(BUF|HB|CKBUF)} $master]} { return 0 }
  if {[regexp {^(INV|CKINV)} $master]} { return 1 }
  return ""
}

proc port_name {bterm} {
  string map {\\ ""} [$bterm getName]
}

proc inst_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Port behind a net, back through buffers and inverters: {port inversions}, or {} at any other driver
proc port_behind {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [list [port_name [lindex $bterms 0]] $inversions] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set extra [inversion_of [$driver getInst]]
    if {$extra eq ""} { return {} }
    incr inversions $extra
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# Shift clock
# The shift constraints define exactly one clock, on one port.
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  fail "the shift constraints define [llength $clocks] clocks, not one"
  exit 1
}
set shift_clock [lindex $clocks 0]
set shift_clock_port [get_full_name [$shift_clock sources]]
set shift_period [format %.3f [expr {[$shift_clock period] * 1e9}]]

# Test mode
# The one input that the shift constraints hold at a constant.
set held {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set value [sta::pin_case_logic_value [sta::find_pin [port_name $bterm]]]
  if {$value in {0 1}} { lappend held [list [port_name $bterm] $value] }
}
if {[llength $held] != 1} {
  fail "the shift constraints hold [llength $held] inputs constant, not one: $held"
  exit 1
}
lassign [lindex $held 0] test_mode_port test_mode_level

# Scan flops, and every other sequential cell that is not a macro or a clock gate
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]} {
    lappend plain $inst
  }
}
if {[llength $scan_flops] == 0} {
  fail "no scan flops"
  exit 1
}

# Scan enable
# Traced from the port behind the first flop's SE out to every SE pin. The kit's scan flops and clock gates
# shift, or open, while SE is high.
set enable [port_behind [[[lindex $scan_flops 0] findITerm SE] getNet]]
if {$enable eq ""} {
  fail "the SE pin of [inst_name [lindex $scan_flops 0]] is not driven from a port"
  exit 1
}
set scan_enable_port [lindex $enable 0]
set enable_inversions {}
set pending [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending next]
  lassign $next net inversions
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set extra [inversion_of $inst]
    if {$extra ne ""} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend pending [list [$output getNet] [expr {$inversions + $extra}]] }
    } elseif {[[$iterm getMTerm] getName] eq "SE" && ([is_scan_flop $inst] || [is_clock_gate $inst])} {
      dict set enable_inversions [$inst getName] [expr {$inversions % 2}]
    }
  }
}
set enable_parities [lsort -unique [dict values $enable_inversions]]
if {[llength $enable_parities] != 1} {
  fail "$scan_enable_port reaches the SE pins both inverted and not"
}
set scan_enable_level [expr {1 - [lindex $enable_parities 0]}]
set off_enable 0
foreach inst [$block getInsts] {
  if {([is_scan_flop $inst] || [is_clock_gate $inst]) && ![dict exists $enable_inversions [$inst getName]]} {
    incr off_enable
  }
}
if {$off_enable > 0} {
  fail "$off_enable scan flops and clock gates have their SE pin off $scan_enable_port"
}

# Clock of every scan flop in test
# Back from the CLK pin through the clock tree and the clock gates. At any other cell the trace follows the one
# input that the shift constraints leave free, which passes the test clock mux.
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  if {[dict exists $clock_roots [$net getName]]} { return [dict get $clock_roots [$net getName]] }
  set bterms [$net getBTerms]
  set driver [$net getFirstOutput]
  if {[llength $bterms] > 0} {
    set root [list [port_name [lindex $bterms 0]] ""]
  } elseif {$driver eq "NULL"} {
    set root {"" ""}
  } else {
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[inversion_of $inst] ne ""} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      set free {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} { lappend free $iterm }
      }
      if {[llength $free] == 1} {
        lassign [clock_root [[lindex $free 0] getNet]] port mux
        set root [list $port [expr {$mux eq "" ? [regsub {\.[^.]+$} [inst_name $inst] {}] : $mux}]]
      } else {
        set root {"" ""}
      }
    }
  }
  dict set clock_roots [$net getName] $root
  return $root
}

set muxed {}
set clock_faults 0
foreach inst $scan_flops {
  lassign [clock_root [[$inst findITerm CLK] getNet]] port mux
  if {$port ne $shift_clock_port} {
    if {$clock_faults < 10} { puts "SCAN FAIL: [inst_name $inst] is clocked from '$port', not $shift_clock_port" }
    incr clock_faults
  } elseif {$mux ne ""} {
    dict incr muxed $mux
  }
}
if {$clock_faults > 0} {
  fail "$clock_faults scan flops are not clocked from $shift_clock_port in test"
}

# Resets
# The cells without scan are the reset synchronizer stages. Their RESETN pin is active low. Each one fed from a
# port names a reset and its synchronizer.
set resets {}
foreach inst $plain {
  set clear [$inst findITerm RESETN]
  if {$clear eq "NULL"} {
    fail "[inst_name $inst] has neither scan nor a reset"
    continue
  }
  set source [port_behind [$clear getNet]]
  if {$source eq ""} continue
  lassign $source port inversions
  dict set resets $port [list [expr {$inversions % 2}] [regsub {\.[^.]+$} [inst_name $inst] {}]]
}
if {[dict size $resets] == 0} {
  fail "no reset port clears a cell without scan"
}

# Readers of a net through buffers and inverters, other than sequential cells: {cell pin inversions} for every
# input pin that the net reaches
proc logic_readers {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set extra [inversion_of $inst]
    if {$extra ne ""} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[logic_readers [$output getNet] [expr {($inversions + $extra) % 2}]]
      }
    } elseif {![[$inst getMaster] isSequential]} {
      lappend found [list $inst [[$iterm getMTerm] getName] $inversions]
    }
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

proc output_pin {inst} {
  set iterm [output_iterm $inst]
  sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"
}

# Value of a cell's output function from Liberty, with the inputs given in a dict, or "" where the function can't
# be read
proc function_value {inst values} {
  set iterm [output_iterm $inst]
  set lib_pin [get_lib_pins -quiet "*/[master_of $inst]/[[$iterm getMTerm] getName]"]
  if {[llength $lib_pin] == 0} { return "" }
  if {[catch {[lindex $lib_pin 0] function} function] || $function eq ""} { return "" }
  set expression [string map {* " && " & " && " + " || " | " || "} $function]
  set expression [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $expression {[dict get $values \1]}]
  if {[catch {expr [subst $expression] ? 1 : 0} value]} { return "" }
  return $value
}

# True where the reader's output, under the constants that the mode and the held resets give its other inputs,
# doesn't follow the synchronizer, for every value of the inputs that stay unknown: synthesis may fold the bypass
# gate into a complex cell whose other inputs carry functional data, as in AO211 with its AND leg shut by test
# mode. Pins lists {pin inversions} that the synchronizer reaches.
proc follows_synchronizer {inst pins} {
  set fixed {}
  set free {}
  set synchronized [lmap entry $pins { lindex $entry 0 }]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getMTerm] getName]
    if {$name in $synchronized} continue
    set value [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/$name"]]
    if {$value in {0 1}} { dict set fixed $name $value } else { lappend free $name }
  }
  if {[llength $free] > 10} { return 1 }
  for {set word 0} {$word < (1 << [llength $free])} {incr word} {
    set values $fixed
    foreach name $free bit [lrange [split [format %032b $word] ""] end-[expr {[llength $free] - 1}] end] {
      if {$name ne ""} { dict set values $name $bit }
    }
    set outputs {}
    foreach level {0 1} {
      foreach entry $pins { dict set values [lindex $entry 0] [expr {$level ^ [lindex $entry 1]}] }
      set output [function_value $inst $values]
      if {$output eq ""} { return 1 }
      lappend outputs $output
    }
    if {[lindex $outputs 0] != [lindex $outputs 1]} { return 1 }
  }
  return 0
}

# Reset bypass
# With the reset ports held first asserted and then released in test mode, every reader of a synchronizer's
# output must not follow it: its output is constant, as where it follows the ports or test mode shuts it, or else
# it is the same for both values of the synchronizer whatever its other free inputs hold.
set reader_values {}
set reader_pins {}
foreach level {0 1} {
  dict for {port setting} $resets {
    set_case_analysis [expr {$level ? 1 - [lindex $setting 0] : [lindex $setting 0]}] [get_ports $port]
  }
  foreach inst $plain {
    foreach entry [logic_readers [[$inst findITerm QN] getNet]] {
      lassign $entry reader pin inversions
      dict set reader_values [$reader getName] $level [sta::pin_sim_logic_value [output_pin $reader]]
      if {$level == 0} { dict lappend reader_pins [$reader getName] [list $pin $inversions] }
    }
  }
  foreach name [dict keys $reader_values] {
    if {[dict get $reader_values $name $level] in {0 1}} continue
    set reader [$block findInst $name]
    if {![follows_synchronizer $reader [lsort -unique [dict get $reader_pins $name]]]} {
      dict set reader_values $name $level independent
    }
  }
}
set independent 0
dict for {reader values} $reader_values {
  set asserted [dict get $values 0]
  set released [dict get $values 1]
  if {$asserted ni {0 1 independent} || $released ni {0 1 independent}} {
    fail "[string map {\\ ""} $reader] reads a reset synchronizer in test mode"
  } elseif {"independent" in [list $asserted $released]} {
    incr independent
  }
}
puts "Reset: [dict size $reader_values] readers of the reset synchronizers, $independent of them shut by their other inputs rather than constant"

# Scan inputs on a net, found through buffers and inverters
# Returns {kind pin inversions} for every SI pin and every scan output port that the net reaches.
proc scan_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set extra [inversion_of $inst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $iterm $inversions]
    } elseif {$extra ne ""} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $extra}]]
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
# A flop's polarity is the count of inversions, mod 2, from the scan input port to its SI pin.
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { port_name $bterm }] {scan_in\[*\]}]]
set chains {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set flops {}
  set end ""
  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set names [lmap load $loads { [lindex $load 1] getName }]
      fail "chain $chain after [llength $flops] flops reaches [llength $loads] scan inputs or outputs: $names"
      break
    }
    lassign [lindex $loads 0] kind load extra
    incr inversions $extra
    if {$kind eq "port"} {
      set end [port_name $load]
      break
    }
    set inst [$load getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      fail "chain $chain loops back to [inst_name $inst]"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend flops [list [inst_name $inst] [expr {$inversions % 2}]]

    # Every flop of the kit's scan family drives the chain from QN
    incr inversions
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [inst_name $inst], whose QN is open"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain starts at scan_in\[$chain\] but ends at '$end'"
  }
  lappend chains [list "scan_in\[$chain\]" $end [expr {$inversions % 2}] $flops]
}

# Scan flops left off every chain, and the collar observation flops on them
set unchained 0
set observers 0
set observers_chained 0
foreach inst $scan_flops {
  if {[string first obs_q [$inst getName]] >= 0} {
    incr observers
    if {[dict exists $on_chain [$inst getName]]} { incr observers_chained }
  }
  if {![dict exists $on_chain [$inst getName]]} {
    if {$unchained < 10} { puts "SCAN FAIL: [inst_name $inst] is on no chain" }
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops on no chain"
}
if {$observers == 0 || $observers_chained < $observers} {
  fail "[expr {$observers - $observers_chained}] of $observers collar observation flops on no chain"
}

set lengths [lmap chain $chains { llength [lindex $chain 3] }]
set longest [tcl::mathfunc::max {*}$lengths]
puts "Scan chains: lengths [join $lengths { }], $longest at most, [llength $plain] flops without scan"
puts "Observation flops on chains: $observers_chained of $observers"
puts "Shift: $shift_clock_port at $shift_period ns, $test_mode_port at $test_mode_level,\
  $scan_enable_port at $scan_enable_level"
dict for {mux count} $muxed { puts "Test clock mux: $mux passes $shift_clock_port to $count scan flops" }
dict for {port setting} $resets {
  puts "Reset: $port asserted at [lindex $setting 0], synchronizer [lindex $setting 1]"
}
if {$failures > 0} {
  puts "SCAN FAIL: $failures faults in the scan structure"
  exit 1
}

# Description
set out [open $::env(DESCRIPTION) w]
set layout [expr {[info exists ::env(LAYOUT_SOURCE)] ? $::env(LAYOUT_SOURCE) : $::env(LAYOUT_DEF)}]
puts $out "# Scan description of [$block getName], written by scripts/scan_shift/scan_description.tcl"
puts $out "# Layout $layout"
puts $out "# Constraints $::env(SHIFT_SDC)"
puts $out "# Format: Wolin-MXIQ integration notes, Scan test"
puts $out "block [$block getName]"
puts $out "test_mode $test_mode_port $test_mode_level"
puts $out "scan_enable $scan_enable_port $scan_enable_level"
puts $out "shift_clock $shift_clock_port $shift_period"
puts $out "shift_cycles $longest"
dict for {mux count} $muxed { puts $out "clock_mux $mux $shift_clock_port $count" }
dict for {port setting} $resets { puts $out "reset $port [join $setting]" }
foreach inst [lsort [lmap inst $plain { inst_name $inst }]] { puts $out "unchained $inst" }
puts $out "chains $chain_count"
set number 0
foreach chain $chains {
  lassign $chain scan_in scan_out inverting flops
  puts $out ""
  puts $out "chain $number $scan_in $scan_out [llength $flops] $inverting"
  foreach flop $flops { puts $out "flop [join $flop]" }
  incr number
}
close $out
