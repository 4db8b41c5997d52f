# Distance of every collar cell from the signal pins of its macro, on a placed layout

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 10.0
set macro_filter [expr {[info exists ::env(COLLAR_MACROS)] ? $::env(COLLAR_MACROS) : "*"}]

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Box in um
proc corners {box} {
  global dbu
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Standard cells by collar path
# Synthesis keeps the collar modules apart, so every cell of a collar carries the collar's instance path. The
# path is the macro's name less its wrapper and macro levels.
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
puts [format "%-44s %6s %6s %6s %6s %9s  %s" macro collar buffer mux cells "worst um" "worst cell"]

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_name [$macro getName]
  if {![string match $macro_filter $macro_name]} continue
  incr macros

  set collar [regsub {\.u_ram\.u_macro$} $macro_name {}]
  if {$collar eq $macro_name} {
    puts "COLLAR FAIL: $macro_name is not a collar's macro"
    incr failures
    continue
  }

  # Signal pin shapes
  set pins {}
  set input_nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      lappend pins [corners [lindex $shape 1]]
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK" &&
        ![string match *clk [[$iterm getMTerm] getName]]} {
      lappend input_nets $net
    }
  }

  # Collar cells
  # Beside the cells on the collar's path, the layout can put buffers on a macro input net and rebuild the mux
  # gate that drives one under a name of its own. Both are collar cells, found back from the macro input pins.
  set members {}
  foreach inst [dict get $collars $collar] {
    dict set members [$inst getName] [list $inst collar]
  }
  foreach net $input_nets {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $members $name] || [[$inst getMaster] isBlock] ||
          [string match TIE* [[$inst getMaster] getName]]} break
      if {![is_buffer $inst]} {
        dict set members $name [list $inst mux]
        break
      }
      dict set members $name [list $inst buffer]
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  }

  # Worst distance to the nearest pin shape
  set count [dict create collar 0 buffer 0 mux 0]
  set worst -1.0
  set worst_cell ""
  dict for {name member} $members {
    lassign $member inst kind
    dict incr count $kind
    lassign [corners [$inst getBBox]] x_low y_low x_high y_high
    set nearest Inf
    set nearest_pin {}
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

  puts [format "%-44s %6d %6d %6d %6d %9.2f  %s" $macro_name [dict get $count collar] [dict get $count buffer] \
    [dict get $count mux] [dict size $members] $worst $worst_cell]
  if {[llength $pins] == 0} {
    puts "COLLAR FAIL: $macro_name has no signal pin shapes"
    incr failures
  } elseif {[dict get $count collar] == 0} {
    puts "COLLAR FAIL: no cells on the collar path $collar"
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
  puts "COLLAR FAIL: $failures of $macros macros have collar cells beyond $limit um of their pins or no collar"
  exit 1
}
puts "COLLAR PASS: every collar cell of $macros macros within $limit um of its macro's pins"
