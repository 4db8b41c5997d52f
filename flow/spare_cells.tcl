# Spare cells for metal-only changes, after global placement and ahead of the scan stitch
#
# Every group is named spare_<site>_* (sites s0-s9, m0-m9 and n0-n9 in the south, middle and north bands, west to
# east, and c0-c7 in the macro channels, lower row first), so an ECO script finds the cells of one group with
# get_cells spare_n3_* and every spare with spare_*. A cell's name ends in its kind and an index (spare_n3_nand2_1).
# Logic inputs and flop data pins are tied low, logic outputs are left open. The flops take clk from the tree
# and join the scan chains, so they are shifted like every other flop and stay scanned once an ECO uses them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Mix of one group
# The ASAP7 library has no 2:1 mux, so AO22 stands in for one, with a spare inverter for its select.
set spare_mix {
  inv   INVx2_ASAP7_75t_R   4
  buf   BUFx2_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 4
  nor2  NOR2x1_ASAP7_75t_R  4
  aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  mux   AO22x1_ASAP7_75t_R  2
  flop  SDFHx1_ASAP7_75t_L  4
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_fanout 12
set band_columns 10

# Sites
# Bands are the strips of core between the macro rows, channels the gaps between facing bank macros. Each
# band takes a row of groups at its middle, each channel one group at its centre.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index {0 0} -stride 2 $rows]
if {[dict size $rows] != 2} {
  utl::error FLW 981 "Spare cells expect two macro rows, found [dict size $rows]"
}

set sites {}
set band_edges [list [$core yMin]]
foreach span [dict keys $rows] {
  lassign $span low high
  lappend band_edges $low $high
}
lappend band_edges [$core yMax]
set width [expr {[$core xMax] - [$core xMin]}]
foreach prefix {s m n} {low high} $band_edges {
  set y [expr {($low + $high) / 2}]
  for {set column 0} {$column < $band_columns} {incr column} {
    set x [expr {[$core xMin] + round($width * ($column + 0.5) / $band_columns)}]
    lappend sites $prefix$column $x $y
  }
}
set channel 0
dict for {span macros} $rows {
  lassign $span low high
  set macros [lsort -integer -index 0 $macros]
  for {set index 1} {$index < [llength $macros]} {incr index} {
    set west [lindex $macros [expr {$index - 1}] 1]
    set east [lindex $macros $index 0]
    if {$east - $west < 10 * $dbu} continue
    lappend sites c$channel [expr {($west + $east) / 2}] [expr {($low + $high) / 2}]
    incr channel
  }
}
if {$channel != 8} {
  utl::error FLW 982 "Spare cells expect eight macro channels, found $channel"
}

# Nets shared by every group
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width [expr {round(3.5 * $dbu)}]

# Groups
# Cells go in rows of 3.5 um around the site, and detailed placement legalizes them next to it.
set cells 0
set area 0
foreach {site center_x center_y} $sites {
  set members {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 983 "No master $master_name for spare cells"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend members [odb::dbInst_create $block $master "spare_${site}_${kind}_$index"]
    }
  }

  # Tie-offs
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI {}
        default { lappend inputs $iterm }
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master "spare_${site}_tie_$index"]
    set net [odb::dbNet_create $block "spare_${site}_low_$index"]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }

  # Cluster
  set x [expr {$center_x - $group_width / 2}]
  set y [expr {$center_y - 2 * $row_height}]
  foreach inst [concat $ties $members] {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $center_x + $group_width / 2} {
      set x [expr {$center_x - $group_width / 2}]
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $cell_width
    incr cells
    set area [expr {$area + double($cell_width) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}

# Logic spares and their ties are kept from repair, which would otherwise remove or resize them. A kept flop
# stops the tree builder, so the flops stay free.
set_dont_touch [get_cells -filter "ref_name !~ SDFH*" spare_*]
set_dont_touch [get_nets spare_*_low_*]

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Spare cells: %d in %d groups, %.1f um2, %.2f%% of the %.0f um2 of other cells" \
  $cells [expr {[llength $sites] / 3}] $area [expr {100.0 * $area / $logic_area}] $logic_area]
