# Outline, macro rows, halos and channel-mouth blockages

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Collar observation flops
# Nothing reads them until the scan chains are stitched after global placement, so the dead logic removal of the
# floorplan step would take them and their XOR trees away. They are kept here and released by the scan swap.
set observers 0
foreach inst [$block getInsts] {
  if {[string match *.obs_q* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr observers
  }
}
if {$observers == 0} {
  utl::error FLW 904 "No collar observation flops in the netlist"
}
puts "Collar observation flops kept: $observers"

# Snap a length in microns up or down to a grid given in microns
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# Areas from the netlist
# Flops are counted at the area of their scan twin, which the swap after the floorplan puts in, and
# the clock tree, hold and repair buffers are allowed for by LAYOUT_CELL_GROWTH.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQN(x[123]_ASAP7_75t_[LR])$} $name {SDFH\1} twin_name]} {
    set twin [$db findMaster $twin_name]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set cell_area [expr {$cell_area * (1.0 + $::env(LAYOUT_CELL_GROWTH))}]

# Core and die
# The core is a 1.6:1 rectangle at the target utilization of cells and macros. Its width is snapped to
# the common pitch of placement sites and M5 tracks, and its height to that of rows and M4 tracks.
set x_grid 0.432
set y_grid 2.16
set margin 2.16
set core_area [expr {($macro_area + $cell_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
set core_width [snap_up [expr {sqrt($core_area * $::env(OUTLINE_ASPECT))}] $x_grid]
set core_height [snap_up [expr {$core_width / $::env(OUTLINE_ASPECT)}] $y_grid]
# Once the outline is frozen it no longer follows the netlist. A derived outline more than 2% larger in area
# means that the cells no longer fit at the target utilization, which stops the run.
if {[info exists ::env(FROZEN_CORE)] && [llength $::env(FROZEN_CORE)] == 2} {
  lassign $::env(FROZEN_CORE) frozen_width frozen_height
  puts [format "Outline: derived core %.3f x %.3f um, frozen core %.3f x %.3f um" \
    $core_width $core_height $frozen_width $frozen_height]
  if {$core_width * $core_height > 1.02 * $frozen_width * $frozen_height} {
    utl::error FLW 905 "The netlist needs a core of [format %.3f $core_width] x [format %.3f $core_height] um, over the frozen outline"
  }
  set core_width $frozen_width
  set core_height $frozen_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: macros %.0f um2, cells with scan and layout growth %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $macro_area $cell_area $core_width $core_height $die_width $die_height]

# Macros by master and instance name
# Bank b's halves are u_trf.g_bank[b].u_bank.u_lo and u_hi; the payload halves are u_iq.u_payload_lo and hi.
set banks {}
set payload {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256" && [regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_(lo|hi)\.} $name -> bank half]} {
    dict set banks $half $bank $inst
  } elseif {$master eq "fakeregfile_32x46" && [regexp {u_payload_(lo|hi)\.} $name -> half]} {
    dict set payload $half $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 901 "Macro $name of $master has no place in the floorplan"
  }
}
set bank_count [dict size [dict get $banks lo]]
if {$bank_count != 8 || [dict size [dict get $banks hi]] != 8 || [dict size $payload] != 2} {
  utl::error FLW 902 "Floorplan is drawn for 8 banks and 2 payload macros, netlist has $bank_count banks"
}

# Macro rows
# Each half-row holds two pairs that face each other across a channel, the left macro mirrored (MY) so
# that its pins, all on one edge, point into the channel. Low halves sit west, high halves east, so no
# bit of the read crossbar crosses the die. Pairs stand back to back, flush with the core edges, which
# leaves all spare width to the four channels of a row.
set ram_master [$db findMaster fakeram7_64x256]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set channel [snap_down [expr {($core_width - 8 * $ram_width) / 4.0}] $x_grid]

# Band heights: the north band holds two read ports and the result registers, the south band one read
# port and the load registers, the middle band the control logic.
set free_height [expr {$core_height - 2 * $ram_height}]
set south_band [snap_down [expr {$free_height * $::env(SOUTH_BAND_SHARE)}] $y_grid]
set north_band [snap_down [expr {$free_height * $::env(NORTH_BAND_SHARE)}] $y_grid]
set row_y(1) [expr {$margin + $south_band}]
set row_y(0) [snap_down [expr {$margin + $core_height - $north_band - $ram_height}] $y_grid]
puts [format "Bands: south %.2f, middle %.2f, north %.2f um" $south_band \
  [expr {$row_y(0) - $row_y(1) - $ram_height}] [expr {$margin + $core_height - $row_y(0) - $ram_height}]]

# Slot s (0 to 7) counts macros of a row from west to east; banks 0 to 3 in the north row, 4 to 7 south.
# The west half is laid from the west edge with pairs back to back, and the east half is its mirror image
# from the east edge. Snapping to the grid can cost a little width, so the channel narrows by one grid step
# until both halves fit.
proc macro_x {slot} {
  upvar margin margin core_width core_width ram_width ram_width channel channel x_grid x_grid
  if {$slot >= 4} {
    set mirror [expr {[macro_x [expr {7 - $slot}]] - $margin}]
    return [snap_down [expr {$margin + $core_width - $mirror - $ram_width}] $x_grid]
  }
  set pair [expr {$slot / 2}]
  set x [expr {$margin + $pair * (2 * $ram_width + $channel)}]
  if {$slot % 2} { set x [expr {$x + $ram_width + $channel}] }
  return [snap_up $x $x_grid]
}
while {[macro_x 3] + $ram_width > [macro_x 4]} {
  set channel [expr {$channel - $x_grid}]
}
if {$channel < 2 * $::env(MACRO_PIN_HALO)} {
  utl::error FLW 903 "No room for the macro channels in a core $core_width um wide"
}
puts [format "Macro channels: %.3f um or more" $channel]

# Back-to-back macros either abut or stand a grid step apart, because a sliver between their obstructions breaks
# the spacing rules on M1 to M4. The inner macro of the pair moves, which narrows its channel by that step.
for {set slot 0} {$slot < 8} {incr slot} {
  set slot_x($slot) [macro_x $slot]
}
foreach {west east} {1 2 3 4 5 6} {
  set gap [expr {$slot_x($east) - $slot_x($west) - $ram_width}]
  if {$gap > 1e-6 && $gap < $x_grid - 1e-6} {
    if {$east < 4} {
      set slot_x($east) [expr {$slot_x($east) + $x_grid}]
    } else {
      set slot_x($west) [expr {$slot_x($west) - $x_grid}]
    }
  }
}
proc macro_x {slot} {
  upvar slot_x slot_x
  return $slot_x($slot)
}

# The die does not exist yet, so macros are placed through the database. Every corner is on the grids above.
proc place_at {inst x y orient} {
  upvar dbu dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set halo_pin $::env(MACRO_PIN_HALO)
set halo_back $::env(MACRO_BACK_HALO)
foreach half {lo hi} {
  for {set bank 0} {$bank < 8} {incr bank} {
    set inst [dict get $banks $half $bank]
    set row [expr {$bank / 4}]
    set slot [expr {($bank % 4) + ($half eq "hi" ? 4 : 0)}]
    set orient [expr {$slot % 2 ? "R0" : "MY"}]
    place_at $inst [macro_x $slot] $row_y($row) $orient
  }
}

# Payload macros
# They face each other in the middle band, just west of the centre line, beside the queue.
set file_master [$db findMaster fakeregfile_32x46]
set file_width [expr {double([$file_master getWidth]) / $dbu}]
set file_height [expr {double([$file_master getHeight]) / $dbu}]
set file_channel [expr {4 * $x_grid}]
set file_x [snap_down [expr {$margin + $core_width / 2 - 2 * $file_width - $file_channel}] $x_grid]
set file_y [snap_down [expr {($row_y(1) + $ram_height + $row_y(0) - $file_height) / 2}] $y_grid]
place_at [dict get $payload lo] $file_x $file_y MY
place_at [dict get $payload hi] [snap_up [expr {$file_x + $file_width + $file_channel}] $x_grid] $file_y R0

# Halos
# Narrow on the pin edge so that the collar sits next to the pins, wider elsewhere.
foreach inst [concat [dict values [dict get $banks lo]] [dict values [dict get $banks hi]] [dict values $payload]] {
  set pin_east [expr {[$inst getOrient] eq "MY"}]
  set left [expr {round(($pin_east ? $halo_back : $halo_pin) * $dbu)}]
  set right [expr {round(($pin_east ? $halo_pin : $halo_back) * $dbu)}]
  set vertical [expr {round($halo_back * $dbu)}]
  odb::dbBox_create $inst $left $vertical $right $vertical
}

# Soft blockages at the channel mouths
# The ends of each channel carry the collar and crossbar wiring into the bands, so global placement keeps
# them clear; legalization may still use them.
set mouth $::env(CHANNEL_MOUTH_DEPTH)
foreach row {0 1} {
  foreach pair {0 2 4 6} {
    set x1 [expr {[macro_x $pair] + $ram_width}]
    set x2 [macro_x [expr {$pair + 1}]]
    foreach {y1 y2} [list [expr {$row_y($row) - $mouth}] $row_y($row) \
                          [expr {$row_y($row) + $ram_height}] [expr {$row_y($row) + $ram_height + $mouth}]] {
      set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
      $blockage setSoft
    }
  }
}
