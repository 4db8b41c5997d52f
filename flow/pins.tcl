# Port pins, bit-ordered along the edges that face each neighbour

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set ::pin_grid(left) $die_left
set ::pin_grid(right) $die_right
set ::pin_grid(bottom) $die_bottom
set ::pin_grid(top) $die_top

# Track grids from the tracks made for the floorplan
set tech [ord::get_db_tech]
set vertical_grid [$block findTrackGrid [$tech findLayer M5]]
set horizontal_grid [$block findTrackGrid [$tech findLayer M4]]
set x_offset [expr {double([lindex [$vertical_grid getGridPatternX 0] 0]) / $dbu}]
set x_pitch [expr {double([lindex [$vertical_grid getGridPatternX 0] 2]) / $dbu}]
set y_offset [expr {double([lindex [$horizontal_grid getGridPatternY 0] 0]) / $dbu}]
set y_pitch [expr {double([lindex [$horizontal_grid getGridPatternY 0] 2]) / $dbu}]
set ::pin_grid(x_offset) $x_offset
set ::pin_grid(x_pitch) $x_pitch
set ::pin_grid(y_offset) $y_offset
set ::pin_grid(y_pitch) $y_pitch
set ::pin_grid(length) 0.192
set ::pin_grid(width) 0.024

# Place pins in order from start, every step tracks, along one edge
proc place_row {names edge start step} {
  global pin_grid
  set length $pin_grid(length)
  set width $pin_grid(width)
  set index 0
  foreach name $names {
    switch $edge {
      north - south {
        set track [expr {round(($start - $pin_grid(x_offset)) / $pin_grid(x_pitch)) + $index * $step}]
        set x [expr {$pin_grid(x_offset) + $track * $pin_grid(x_pitch)}]
        set y [expr {$edge eq "north" ? $pin_grid(top) - $length / 2 : $pin_grid(bottom) + $length / 2}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $width $length]
      }
      west - east {
        set track [expr {round(($start - $pin_grid(y_offset)) / $pin_grid(y_pitch)) + $index * $step}]
        set y [expr {$pin_grid(y_offset) + $track * $pin_grid(y_pitch)}]
        set x [expr {$edge eq "west" ? $pin_grid(left) + $length / 2 : $pin_grid(right) - $length / 2}]
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $length $width]
      }
    }
    incr index
  }
}

# Spread a centred group and two bit-sliced halves over an edge, as widely as the tracks allow
proc place_edge {edge low centre high length pitch origin} {
  set count [expr {[llength $low] + [llength $centre] + [llength $high]}]
  set step [expr {max(1, int(floor(0.96 * $length / $pitch / $count)))}]
  set half_span [expr {[llength $low] * $step * $pitch}]
  set centre_span [expr {[llength $centre] * $step * $pitch}]
  set start [expr {$origin + ($length - 2 * $half_span - $centre_span) / 2}]
  place_row $low $edge $start $step
  place_row $centre $edge [expr {$start + $half_span}] $step
  place_row $high $edge [expr {$start + $half_span + $centre_span}] $step
  return $step
}

# Bus bits interleaved, bit by bit, over the range first to last
proc interleave {buses first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    foreach bus $buses { lappend names "$bus\[$bit\]" }
  }
  return $names
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# North edge: matrix unit
set low [interleave {mu_opa mu_opb mu_res_data} 0 255]
set high [interleave {mu_opa mu_opb mu_res_data} 256 511]
set centre [concat mu_op_valid mu_op_ready [bus mu_op 60] mu_res_valid mu_res_ready]
set step [place_edge north $low $centre $high [expr {$die_right - $die_left}] $x_pitch $die_left]
puts "North edge: [expr {[llength $low] + [llength $centre] + [llength $high]}] pins, every $step tracks"

# South edge: load and store
set low [interleave {ld_data st_data} 0 255]
set high [interleave {ld_data st_data} 256 511]
set centre [concat ld_valid ld_ready st_valid st_ready [bus st_rob 7]]
set step [place_edge south $low $centre $high [expr {$die_right - $die_left}] $x_pitch $die_left]
puts "South edge: [expr {[llength $low] + [llength $centre] + [llength $high]}] pins, every $step tracks"

# Middle band, between the two macro rows
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  lappend row_bottoms [expr {double([$box yMin]) / $dbu}]
  lappend row_tops [expr {double([$box yMax]) / $dbu}]
}
set band_bottom [tcl::mathfunc::min {*}$row_tops]
set band_top [tcl::mathfunc::max {*}$row_bottoms]
set band_height [expr {$band_top - $band_bottom}]

# West edge: dispatch, branch and commit, with the clock in the middle of the edge
set low [concat rst_n rob_cpl_valid rob_cpl_ready [bus rob_cpl_idx 7] rob_cmt_valid rob_cmt_ready [bus rob_cmt_idx 7] \
  br_valid br_ready br_mispredict [bus br_tag 4]]
set high [concat disp_valid disp_ready [bus disp_data 96]]
set count [expr {[llength $low] + [llength $high] + 1}]
set step [expr {max(1, int(floor(0.9 * $band_height / $y_pitch / $count)))}]
set middle [expr {($die_bottom + $die_top) / 2}]
place_row clk west $middle 1
place_row [lreverse $low] west [expr {$middle - [llength $low] * $step * $y_pitch}] $step
place_row $high west [expr {$middle + $step * $y_pitch}] $step
puts "West edge: $count pins, every $step tracks"

# East edge: APB, test and scan
set low [concat test_mode scan_en [interleave {scan_in scan_out} 0 15]]
set high [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr 12] \
  [bus apb_pstrb 4] [bus apb_pprot 3] [interleave {apb_pwdata apb_prdata} 0 31]]
set count [expr {[llength $low] + [llength $high]}]
set step [expr {max(1, int(floor(0.9 * $band_height / $y_pitch / $count)))}]
place_row [concat $low $high] east [expr {$middle - $count * $step * $y_pitch / 2}] $step
puts "East edge: $count pins, every $step tracks"

# Every port must have been placed here
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 906 "Port [$term getName] has no place on the edges"
  }
}
