# Distance of every collar cell from the signal pins of its macro, on a placed layout

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 10.0
set macro_filter [expr {[info exists ::env(COLLAR_MACROS)] ? $::env(COLLAR_MACROS) : "*"}]

proc is_buffer {inst} {
  regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Corners of a box in um
proc corners {box} {
  global dbu
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Standard cells driving a net, back through buffers and inverters
proc drivers {net} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} { return {} }
  lappend found $inst
  if {[is_buffer $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[drivers [$iterm getNet]]
      }
    }
  }
  return $found
}

# Nets reached from a net through buffers and inverters
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[buffered_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# Named collar cells, by collar path
# A collar path is the macro's name less its wrapper and macro levels.
set collars {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    dict set collars [regsub {\.u_ram\.u_macro$} [$macro getName] {}] {}
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set path ""
  foreach part [lrange [split [$inst getName] .] 0 end-1] {
    set path [expr {$path eq "" ? $part : "$path.$part"}]
    if {[dict exists $collars $path]} {
      dict lappend collars $path $inst
      break
    }
  }
}

set cell_list [expr {[info exists ::env(COLLAR_CELLS)] ? [open $::env(COLLAR_CELLS) w] : ""}]
set failures 0
set macros 0
puts [format "%-44s %6s %6s %6s %6s %6s %9s  %s" macro named mux obs cmp cells "worst um" "worst cell"]

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_name [$macro getName]
  if {![string match $macro_filter $macro_name]} continue
  incr macros

  # Collar path: the wrapper and macro sit below it
  set collar [regsub {\.u_ram\.u_macro$} $macro_name {}]
  if {$collar eq $macro_name} {
    puts "COLLAR FAIL: $macro_name is not a collar's macro"
    incr failures
    continue
  }

  # Signal pins of the macro
  set pins {}
  set input_nets {}
  set output_nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend pins [corners [$iterm getBBox]]
    if {[$iterm isInputSignal]} {
      # Clock pins and pins tied to a constant have no collar mux
      set driver [$net getFirstOutput]
      if {[string match *clk [[$iterm getMTerm] getName]]} continue
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
      lappend input_nets $net
    } else {
      lappend output_nets $net
    }
  }

  # Collar cells
  # The flat netlist keeps the collar path only on its flops, so the gates are found by their connections
  # instead: the mux level drives the macro inputs, the observation trees read them, and the comparator reads
  # the macro outputs together with its expected bit.
  set members {}
  set count [dict create named 0 mux 0 obs 0 cmp 0]
  foreach inst [dict get $collars $collar] {
    dict set members [$inst getName] [list $inst named]
  }
  foreach net $input_nets {
    foreach inst [drivers $net] {
      if {[[$inst getMaster] isBlock]} continue
      if {![dict exists $members [$inst getName]]} { dict set members [$inst getName] [list $inst mux] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $macro || ![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
      if {![dict exists $members [$inst getName]]} { dict set members [$inst getName] [list $inst obs] }
    }
  }
  set expect_nets {}
  foreach name [dict keys $members] {
    if {[string match "${collar}.expect_q*" $name]} {
      set flop [lindex [dict get $members $name] 0]
      foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend expect_nets {*}[buffered_nets [$iterm getNet]]
        }
      }
    }
  }
  foreach net $output_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $macro || ![$iterm isInputSignal]} continue
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] in $expect_nets} {
          if {![dict exists $members [$inst getName]]} { dict set members [$inst getName] [list $inst cmp] }
          break
        }
      }
    }
  }

  # Worst distance to the nearest signal pin
  set worst -1.0
  set worst_cell ""
  dict for {name member} $members {
    lassign $member inst kind
    dict incr count $kind
    lassign [corners [$inst getBBox]] x_low y_low x_high y_high
    set nearest Inf
    foreach pin $pins {
      lassign $pin pin_x_low pin_y_low pin_x_high pin_y_high
      set dx [expr {max(0.0, $pin_x_low - $x_high, $x_low - $pin_x_high)}]
      set dy [expr {max(0.0, $pin_y_low - $y_high, $y_low - $pin_y_high)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_pin $pin
      }
    }
    if {$cell_list ne ""} {
      puts $cell_list [format "%s %s %s %.3f %.3f %.3f" $macro_name $name $kind $nearest {*}[lrange $nearest_pin 0 1]]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }

  set total [dict size $members]
  puts [format "%-44s %6d %6d %6d %6d %6d %9.2f  %s" $macro_name [dict get $count named] [dict get $count mux] \
    [dict get $count obs] [dict get $count cmp] $total $worst $worst_cell]
  if {[dict get $count named] == 0 || [dict get $count mux] == 0} {
    puts "COLLAR FAIL: no collar cells found for $macro_name"
    incr failures
  } elseif {$worst > $limit} {
    incr failures
  }
}

if {$cell_list ne ""} { close $cell_list }
if {$macros == 0} {
  puts "COLLAR FAIL: no macro matches $macro_filter"
  exit 1
}
if {$failures > 0} {
  puts "COLLAR FAIL: $failures of $macros macros have collar cells beyond $limit um of their pins"
  exit 1
}
puts "COLLAR PASS: every collar cell of $macros macros within $limit um of its macro's pins"
