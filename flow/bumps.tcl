# Feed points for the static IR drop analysis: one a bump site, on the nearest M9 strap of the bump's net

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Bump sites form a square array over the core, VDD and VSS alternating like a checkerboard, so that the bumps of
# one rail stand BUMP_PITCH times the square root of two apart.
set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set columns [expr {[$core dx] / $pitch}]
set rows [expr {[$core dy] / $pitch}]
set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]

# M9 straps run north to south, so a bump feeds the strap of its net nearest in x
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps($name) [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  if {![llength $straps($name)]} {
    utl::error FLW 961 "$name has no M9 straps"
  }
}

set output [open $::env(BUMPS_FILE) w]
puts $output "# Feed points on M9 (layer, x, y in um), from flow/bumps.tcl at a bump pitch of $::env(BUMP_PITCH) um"
foreach name {VDD VSS} {
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($name eq "VDD")} continue
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      set best ""
      foreach strap $straps($name) {
        lassign $strap strap_x y1 y2
        if {$y < $y1 || $y > $y2} continue
        if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} { set best $strap_x }
      }
      lappend points [format {["M9", %.3f, %.3f]} [expr {double($best) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts $output "sources.$name = \[[join $points {, }]\]"
  puts "Bumps: [llength $points] feed points on $name"
}
close $output
