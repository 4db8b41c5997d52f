# Metal-only ECO on a routed layout: each change takes the nearest unused spare cell of its kind, rewires it and
# routes the touched nets again. No cell is added, removed or moved, so only wires and vias change.
#
# The change list (ECO_LIST) has one change a line; '#' starts a comment. Clock nets are refused. The one kind of
# change so far:
#   splice KIND INSTANCE PIN   puts a spare of KIND (buf or inv, see flow/spare_cells.tcl) in front of the input
#                              PIN of INSTANCE: the pin's net drives the spare, and the spare drives the pin
# Environment: LAYOUT_DB (routed database), ECO_LIST, ECO_DB, ECO_DEF and ECO_NETLIST (outputs), ECO_REPORT (the
# cells used), MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER and MAX_ROUTING_LAYER.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Unused spares of one kind: their output drives no net
proc free_spares {block kind} {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\[a-z\]\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { lappend found $inst }
  }
  return $found
}

set changes {}
set file [open $::env(ECO_LIST)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  if {[llength $line] != 4 || [lindex $line 0] ne "splice"} {
    eco_fail "$::env(ECO_LIST) line $number: expected 'splice KIND INSTANCE PIN', read '$line'"
  }
  lappend changes [lrange $line 1 end]
}
close $file
if {$changes eq {}} {
  eco_fail "$::env(ECO_LIST) lists no change"
}

# The edits, inside an incremental global route so that only the touched nets get new guides
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-44s %-5s %-26s %9s  %s" instance pin spare "distance" net]
set index 0
foreach change $changes {
  lassign $change kind inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { eco_fail "no instance $inst_name" }
  set sink [$inst findITerm $pin_name]
  if {$sink eq "NULL" || ![$sink isInputSignal]} { eco_fail "$inst_name has no input pin $pin_name" }
  set net [$sink getNet]
  if {$net eq "NULL"} { eco_fail "$inst_name/$pin_name is on no net" }
  if {$kind ni {buf inv}} { eco_fail "splice takes buf or inv, not $kind" }
  # Clock nets are the tree's, and their changes would need the tree's checks: refuse them
  if {[$net getSigType] eq "CLOCK" || [[$sink getMTerm] getSigType] eq "CLOCK"} {
    eco_fail "$inst_name/$pin_name is on the clock net [$net getName]"
  }

  # Nearest unused spare of the kind
  lassign [centre [$inst getBBox]] x y
  set best NULL
  set best_distance 0
  foreach spare [free_spares $block $kind] {
    lassign [centre [$spare getBBox]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { eco_fail "no unused spare of kind $kind is left" }

  set spare_in NULL
  set spare_out NULL
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} { set spare_in $iterm }
    if {[$iterm isOutputSignal]} { set spare_out $iterm }
  }
  # Spares, and some of the cells and nets they meet, are kept from the repairs by dont_touch: lift it for the
  # edit and set it again after
  set tie_net [$spare_in getNet]
  set held {}
  foreach object [list $best $inst $net $tie_net] {
    if {$object eq "NULL"} continue
    if {[$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  # The spare's input leaves its tie net, whose wire then no longer reaches it
  if {$tie_net ne "NULL"} {
    $spare_in disconnect
    odb::dbWire_destroy [$tie_net getWire]
  }
  odb::dbWire_destroy [$net getWire]
  $sink disconnect
  $spare_in connect $net
  set new_net [odb::dbNet_create $block "eco_spare_net_$index"]
  $new_net setSigType SIGNAL
  $spare_out connect $new_net
  $sink connect $new_net
  foreach object $held { $object setDoNotTouch 1 }
  if {[$best isDoNotTouch]} { $new_net setDoNotTouch 1 }
  puts $report [format "%-44s %-5s %-26s %6.1f um  %s" $inst_name $pin_name [$best getName] \
    [expr {double($best_distance) / $dbu}] [$net getName]]
  puts "ECO: [$best getName] spliced in front of $inst_name/$pin_name, [format %.1f [expr {double($best_distance) / $dbu}]] um away"
  incr index
}
close $report

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# The router's own count of violations after the change
set violations [detailed_route_num_drvs]
puts "ECO: $violations routing violations after the change"
if {$violations != 0} { eco_fail "$violations routing violations" }

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)
puts "ECO PASS: $index changes routed"
