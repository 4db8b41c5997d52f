# Spare groups of a placed or routed layout: cells, area, spread and the register farthest from any group

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The targets: about 1% of the other cells' area (at least SPARE_MIN_SHARE percent) and a group within about 40 um
# of every register (SPARE_MAX_DISTANCE um). SPARE_DROP names spare cells (a glob) to take out of the layout read,
# for the planted fault: they are left out of every count.
set min_share [expr {[info exists ::env(SPARE_MIN_SHARE)] ? $::env(SPARE_MIN_SHARE) : 0}]
set max_distance [expr {[info exists ::env(SPARE_MAX_DISTANCE)] ? $::env(SPARE_MAX_DISTANCE) : 1e9}]
set dropped {}
if {[info exists ::env(SPARE_DROP)] && $::env(SPARE_DROP) ne ""} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match $::env(SPARE_DROP) [$inst getName]]} {
      dict set dropped [$inst getName] 1
    }
  }
  puts "Spare groups: [dict size $dropped] spare cells matching $::env(SPARE_DROP) taken out of the layout read"
}

# Groups and their centres
set groups {}
set spare_area 0.0
set other_area 0.0
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILL|DECAP|TAP)} [$master getName]] || [dict exists $dropped [$inst getName]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![regexp {^spare_([a-z][0-9])_([a-z0-9]+)_[0-9]+$} [$inst getName] -> site kind]} {
    set other_area [expr {$other_area + $cell_area}]
    continue
  }
  set spare_area [expr {$spare_area + $cell_area}]
  dict incr kinds "$kind [$master getName]"
  lassign [$inst getLocation] x y
  dict lappend groups $site [list $x $y]
}
if {[dict size $groups] == 0} {
  puts "SPARE FAIL: no spare cells in the layout"
  exit 1
}

set centres {}
set spread 0.0
dict for {site points} $groups {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set spread [expr {max($spread, $width, $height)}]
  lappend centres [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}] \
    [expr {[tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0}]
}

# Registers against the nearest group centre
set farthest 0.0
set farthest_name ""
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} continue
  incr registers
  lassign [$inst getLocation] x y
  set nearest 1e12
  foreach {cx cy} $centres {
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}

dict for {kind count} $kinds {
  puts [format "spare kind %-30s %5d" $kind $count]
}
puts [format "Spare groups: %d, %d cells, %.1f um2, %.2f%% of the %.0f um2 of other cells" [dict size $groups] \
  [llength [join [dict values $groups]]] $spare_area \
  [expr {100.0 * $spare_area / $other_area}] $other_area]
puts [format "Spare groups: widest group %.1f um across" $spread]
puts [format "Spare groups: %d registers, farthest %.1f um from a group (%s)" $registers \
  [expr {$farthest / $dbu}] $farthest_name]

set share [expr {100.0 * $spare_area / $other_area}]
set distance [expr {$farthest / $dbu}]
set failures 0
if {$share < $min_share} {
  puts [format "SPARE FAIL: spare cells take %.2f%% of the other cells' area, under %s%%" $share $min_share]
  incr failures
}
if {$distance > $max_distance} {
  puts [format "SPARE FAIL: register %s lies %.1f um from the nearest group, over %s um" $farthest_name $distance \
    $max_distance]
  incr failures
}
if {$failures} { exit 1 }
puts [format "SPARE PASS: %.2f%% of the other cells' area, every register within %s um of a group" $share $max_distance]
