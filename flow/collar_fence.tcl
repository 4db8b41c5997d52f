# Collar regions: every collar cell in a box beside the pins of its own macro

# Each macro gets a region in the channel along its pin edge, reaching COLLAR_REACH from the pins, which is wide
# enough for its collar at a low density. The regions are inclusive, so the first read-mux level and the hold buffers
# can share the channel with the collar. The collar is the cells of its own module, which synthesis keeps apart,
# together with what repair has put on the macro inputs. Running the script again adds what repair has put there
# since.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(COLLAR_REACH) * $dbu)}]
set halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]

proc collar_is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc collar_input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc collar_members {macro collar} {
  set block [ord::get_db_block]
  set members {}
  set input_nets {}
  set output_nets {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match *clk [[$iterm getMTerm] getName]]} continue
    if {[$iterm isInputSignal]} {
      dict set input_nets [$net getName] $net
    } else {
      dict set output_nets [$net getName] $net
    }
  }

  # Cells of the collar module
  foreach inst [$block getInsts] {
    if {[string first "$collar." [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      dict set members [$inst getName] $inst
    }
  }

  # What repair put between the collar and the macro: the buffers in front of each macro input and the gate that
  # drives them, which is the collar mux even where repair has rebuilt it, and every other reader of the inputs
  dict for {name net} $input_nets {
    set current $net
    while {$current ne "NULL"} {
      set driver [$current getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [string match TIE* [[$inst getMaster] getName]]} break
      dict set members [$inst getName] $inst
      if {![collar_is_buffer $inst]} break
      set current [lindex [collar_input_nets $inst] 0]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        dict set members [$inst getName] $inst
      }
    }
  }
  return [dict values $members]
}

# Region beside the pin edge of each macro
# The bank macros face their pair across a channel, and their region fills the strip along the pin edge. The two
# payload macros face each other across a channel too narrow for cells, so their regions lie above and below the
# pair, on their own side of the channel.
set added 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set collar [regsub {\.u_ram\.u_macro$} [$macro getName] {}]
  set region [$block findRegion "collar_$collar"]
  if {$region eq "NULL"} {
    set box [$macro getBBox]
    set pins_east [expr {[$macro getOrient] eq "MY"}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set region [odb::dbRegion_create $block "collar_$collar"]
    if {[[$macro getMaster] getName] eq "fakeregfile_32x46"} {
      set depth [expr {round(5.4 * $dbu)}]
      set side [expr {round(0.6 * $reach)}]
      set x1 [expr {$pins_east ? $edge - $side : $edge + $halo}]
      set x2 [expr {$pins_east ? $edge - $halo : $edge + $side}]
      set low [expr {[$box yMin] - $halo}]
      set high [expr {[$box yMax] + $halo}]
      odb::dbBox_create $region $x1 [expr {$low - $depth}] $x2 $low
      odb::dbBox_create $region $x1 $high $x2 [expr {$high + $depth}]
    } else {
      set x1 [expr {$pins_east ? $edge + $halo : $edge - $reach}]
      set x2 [expr {$pins_east ? $edge + $reach : $edge - $halo}]
      odb::dbBox_create $region $x1 [$box yMin] $x2 [$box yMax]
    }
    odb::dbGroup_create $region "collar_$collar"
  }
  set group [$block findGroup "collar_$collar"]
  foreach inst [collar_members $macro $collar] {
    if {[$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    incr added
  }
}
puts "Collar regions: $added cells added"
