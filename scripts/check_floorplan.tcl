# Floorplan and scan check of a placed layout against the flow's settings

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  global failures
  puts "FLOORPLAN FAIL: $message"
  incr failures
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Settings of the flow
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {OUTLINE_UTILIZATION PLACED_UTILIZATION_LIMIT OUTLINE_ASPECT MACRO_PIN_HALO MACRO_BACK_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    fail "the flow sets no $name"
    dict set settings $name 0
  }
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - [dict get $settings OUTLINE_ASPECT]) > 0.01 * [dict get $settings OUTLINE_ASPECT]} {
  fail [format "core is %.1f x %.1f um, aspect %.3f, not %s" $core_width $core_height $aspect [dict get $settings OUTLINE_ASPECT]]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "Utilization %.1f%% of a %.1f x %.1f um core" $utilization $core_width $core_height]
if {$utilization > [dict get $settings PLACED_UTILIZATION_LIMIT]} {
  fail [format "utilization %.1f%% is over the %s%% that the layout may fill (the outline was sized for %s%%)" \
    $utilization [dict get $settings PLACED_UTILIZATION_LIMIT] [dict get $settings OUTLINE_UTILIZATION]]
}

# Macros: low halves west, high halves east, pairs facing across channels (MY then R0)
set rows {}
set files {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_(lo|hi)\.} $name -> bank half]} {
      fail "macro $name is not a bank half"
      continue
    }
    dict lappend rows [expr {$bank / 4}] [list [um [[$inst getBBox] xMin]] $bank $half $inst]
  } elseif {$master eq "fakeregfile_32x46"} {
    regexp {u_payload_(lo|hi)\.} $name -> half
    dict set files $half $inst
  }
}
dict for {row macros} $rows {
  set index 0
  foreach macro [lsort -real -index 0 $macros] {
    lassign $macro x bank half inst
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      fail "bank $bank $half is [$inst getOrient], not $expected, so its pins don't face its channel"
    }
    if {($half eq "lo") != ($index < 4)} {
      fail "bank $bank $half lies in the wrong half of the die"
    }
    if {$bank / 4 != $row || ($row == 0) != ([um [[$inst getBBox] yMin]] > [um [$core yMin]] + $core_height / 2)} {
      fail "bank $bank lies in the wrong macro row"
    }
    incr index
  }
  if {$index != 8} {
    fail "macro row $row holds $index bank macros, not 8"
  }
}
foreach {half expected} {lo MY hi R0} {
  if {![dict exists $files $half]} {
    fail "payload macro $half is missing"
  } elseif {[[dict get $files $half] getOrient] ne $expected} {
    fail "payload macro $half is [[dict get $files $half] getOrient], not $expected"
  }
}

# Keep-outs: no cell within a macro's halo, narrow on the pin edge and wider elsewhere
set pin_halo [expr {round([dict get $settings MACRO_PIN_HALO] * $dbu)}]
set back_halo [expr {round([dict get $settings MACRO_BACK_HALO] * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_east [expr {[$inst getOrient] eq "MY"}]
  lappend keepouts [list [$inst getName] \
    [expr {[$box xMin] - ($pin_east ? $back_halo : $pin_halo)}] [expr {[$box yMin] - $back_halo}] \
    [expr {[$box xMax] + ($pin_east ? $pin_halo : $back_halo)}] [expr {[$box yMax] + $back_halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} { fail "cell [$inst getName] lies in the keep-out of $name" }
    }
  }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells lie in macro keep-outs" }

# Pin sides
set edge_of {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    if {[[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName] ne "M9"} {
      fail "supply port $name has its pins below M9"
    }
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set edge ""
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  set expected ""
  switch -regexp -- $name {
    {^mu_} { set expected north }
    {^(ld|st)_} { set expected south }
    {^(disp|br|rob)_|^clk$|^rst_n$} { set expected west }
    {^(apb|scan)_|^pclk$|^presetn$|^test_mode$} { set expected east }
  }
  if {$edge ne $expected} {
    fail "port $name is on the [expr {$edge eq "" ? "no" : $edge}] edge, not $expected"
    continue
  }
  if {[regexp {^(mu_opa|mu_opb|mu_res_data|ld_data|st_data)\[(\d+)\]$} $name -> bus bit]} {
    set west [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] < $die_middle}]
    if {$west != ($bit < 256)} {
      fail "port $name lies in the wrong half of the $edge edge"
    }
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      set top [[[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
      if {$layer > $top} { fail "port $name has a pin above [dict get $settings MAX_ROUTING_LAYER]" }
    }
  }
}

# Routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7" || [dict get $settings MIN_ROUTING_LAYER] ne "M2"} {
  fail "signals must route on M2 to M7, the flow sets [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}

# Scan chains
# Each chain is followed from its scan_in port through buffers and inverters to scan flop SI pins, and on
# from each flop's QN, until it reaches its scan_out port.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} { lappend found $term }
  }
  return $found
}

set chained {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set flops {}
  while {[llength $loads] == 1 && [string match *dbInst* [lindex $loads 0]]} {
    set flop [lindex $loads 0]
    if {[dict exists $chained [$flop getName]]} {
      fail "chain $chain loops back to [$flop getName]"
      break
    }
    dict set chained [$flop getName] $chain
    lappend flops $flop
    set output [[$flop findITerm QN] getNet]
    set loads [expr {$output eq "NULL" ? {} : [scan_loads $output]}]
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getName] ne "scan_out\[$chain\]"} {
    fail "chain $chain does not end on scan_out\[$chain\] after [llength $flops] flops"
    continue
  }
  lappend lengths [llength $flops]
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if {[um [lindex [$end getLocation] 0]] < $die_middle} {
      fail "chain $chain starts or ends in the west half, at [$end getName]"
    }
  }
  if {[string match *meta_q* [[lindex $flops end] getName]]} {
    fail "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      fail "scan flop [$inst getName] is in no chain"
    }
  }
}
if {[llength $lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "Scan: $scan_flops flops in 16 chains of $shortest to $longest"
  if {$longest > 1.1 * $shortest} {
    fail "chains of $shortest to $longest flops are not balanced within 10%"
  }
}

puts "Floorplan check: $failures failures"
if {$failures} { exit 1 }
