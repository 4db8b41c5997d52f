# Macro channels after global route: cell use and the router's overflow in each, against the rest of the die

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channels lie between a mirrored macro and the R0 macro east of it in the same row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
set channels {}
foreach west $macros {
  lassign $west x1 y1 x2 y2 orient
  if {$orient ne "MY"} continue
  set nearest ""
  foreach east $macros {
    if {[lindex $east 4] ne "R0" || [lindex $east 1] != $y1 || [lindex $east 0] < $x2} continue
    if {$nearest eq "" || [lindex $east 0] < [lindex $nearest 0]} { set nearest $east }
  }
  if {$nearest ne ""} {
    lappend channels [list $x2 $y1 [lindex $nearest 0] $y2]
  }
}
set channels [lsort -integer -index 1 [lsort -integer -index 0 $channels]]
if {[llength $channels] != 8} {
  utl::error FLW 951 "Found [llength $channels] macro channels, expected 8"
}

# Overflow spots from the router's congestion report, as box centres and excess tracks
set spots {}
set report [open $::env(CONGESTION_REPORT)]
set excess 0
foreach line [split [read $report] "\n"] {
  if {[regexp {congestion:(\d+)} $line -> excess]} continue
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend spots [list [expr {($x1 + $x2) / 2 * $dbu}] [expr {($y1 + $y2) / 2 * $dbu}] $excess]
  }
}
close $report

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# Each channel with its mouths, the strips of CHANNEL_MOUTH_DEPTH above and below it
set mouth [expr {round($::env(CHANNEL_MOUTH_DEPTH) * $dbu)}]
puts [format "%-8s %-24s %7s %9s %9s %9s" channel "box (um)" width cell_use overflow mouths]
set counted {}
set index 0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lassign [$inst getLocation] x y
    if {[inside $x $y $channel]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set overflow 0
  set mouths 0
  set mouth_box [list $x1 [expr {$y1 - $mouth}] $x2 [expr {$y2 + $mouth}]]
  set spot_index 0
  foreach spot $spots {
    lassign $spot x y excess
    if {[inside $x $y $channel]} {
      incr overflow $excess
      dict set counted $spot_index 1
    } elseif {[inside $x $y $mouth_box]} {
      incr mouths $excess
      dict set counted $spot_index 1
    }
    incr spot_index
  }
  puts [format "%-8d %-24s %7.2f %8.1f%% %9d %9d" $index \
    [format "%.1f,%.1f-%.1f,%.1f" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]] \
    [expr {($x2 - $x1) / double($dbu)}] [expr {100.0 * $used / $area}] $overflow $mouths]
  incr index
}
set elsewhere 0
set spot_index 0
foreach spot $spots {
  if {![dict exists $counted $spot_index]} { incr elsewhere [lindex $spot 2] }
  incr spot_index
}
puts "Overflow elsewhere: $elsewhere tracks; in all: [tcl::mathop::+ 0 {*}[lmap spot $spots { lindex $spot 2 }]] tracks at [llength $spots] spots"
