# Metal-only ECO on a routed layout: spare cells (flow/spare_cells.tcl) are joined to the logic by new wires, and
# the touched nets are routed again. No cell is added, removed or moved, so only wires and vias change.
#
# The change list (ECO_LIST) has one change a line, its words separated by blanks; '#' starts a comment:
#   splice KIND INSTANCE PIN     puts a spare of KIND (buf or inv) in front of the input PIN of INSTANCE: the pin's
#                                net drives the spare, and the spare drives the pin
#   spare NAME KIND SIGNAL...    the nearest unused spare of KIND takes the SIGNALs on its inputs, in the order
#                                A (inv, buf), A B (nand2, nor2), A1 A2 B (aoi21, oai21) or A1 A2 B1 B2 (aoi22,
#                                oai22, mux), and its output drives a new net eco_NAME; mux is AO22
#   rewire INSTANCE PIN SIGNAL   moves the input PIN of INSTANCE from its net to SIGNAL
# A SIGNAL is one of
#   port:PORT                    the net that input PORT drives through its input buffer, or the port's own net
#                                where it has no single buffer as its load
#   pin:INSTANCE/PIN             the net on that pin before any change of the list, so a flop's D pin gives its
#                                old next state
#   NAME                         the output of an earlier spare line
# Instance names may hold $, [, ] and '.', and a pin is split from its instance at the last '/'. A spare is taken
# nearest to the centre of the drivers of its signals and of the pins that its output is rewired to. The whole list
# is resolved and checked before anything changes, and clock nets are refused.
# Environment: LAYOUT_DB (routed database), ECO_LIST, ECO_DB, ECO_DEF and ECO_NETLIST (outputs), ECO_REPORT (the
# logic, the cells used, the pins moved and the nets changed), MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER and
# MAX_ROUTING_LAYER.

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

proc microns {distance} {
  format %.1f [expr {double($distance) / $::dbu}]
}

# Clock nets are the tree's, and their changes would need the tree's checks: refuse them
proc refuse_clock {what net mterm} {
  if {[$net getSigType] eq "CLOCK" || ($mterm ne "NULL" && [$mterm getSigType] eq "CLOCK")} {
    eco_fail "$what is on the clock net [$net getName]"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    eco_fail "$what is on the supply net [$net getName]"
  }
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Input pin of a splice or rewire, with its net
proc find_sink {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { eco_fail "no instance $inst_name" }
  set sink [$inst findITerm $pin_name]
  if {$sink eq "NULL" || ![$sink isInputSignal]} { eco_fail "$inst_name has no input pin $pin_name" }
  set net [$sink getNet]
  if {$net eq "NULL"} { eco_fail "$inst_name/$pin_name is on no net" }
  refuse_clock $inst_name/$pin_name $net [$sink getMTerm]
  return $sink
}

# A signal becomes {net NET} or {name NAME}
proc resolve_signal {signal defined all_names} {
  if {[string match port:* $signal]} {
    set port_name [string range $signal 5 end]
    set port [$::block findBTerm $port_name]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
      eco_fail "signal $signal: the block has no input port $port_name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} { eco_fail "signal $signal: the port is on no net" }
    if {[$port getSigType] eq "CLOCK"} { eco_fail "signal $signal is on the clock net [$net getName]" }
    refuse_clock "signal $signal" $net NULL
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      set buffered [output_pin $buffer]
      if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]] && $buffered ne "NULL" && [$buffered getNet] ne "NULL"} {
        set net [$buffered getNet]
        refuse_clock "signal $signal" $net NULL
      }
    }
    return [list net $net]
  }
  if {[string match pin:* $signal]} {
    set reference [string range $signal 4 end]
    set cut [string last / $reference]
    if {$cut < 1} { eco_fail "signal $signal names no INSTANCE/PIN" }
    set inst_name [string range $reference 0 [expr {$cut - 1}]]
    set pin_name [string range $reference [expr {$cut + 1}] end]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { eco_fail "signal $signal: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { eco_fail "signal $signal: $inst_name has no pin $pin_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { eco_fail "signal $signal: the pin is on no net" }
    refuse_clock "signal $signal" $net [$iterm getMTerm]
    return [list net $net]
  }
  if {[dict exists $defined $signal]} {
    return [list name $signal]
  }
  if {$signal in $all_names} {
    eco_fail "signal $signal is used before its spare line"
  }
  eco_fail "signal $signal is no port:, no pin: and no name of a spare line"
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [[$iterm getInst] getBBox]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [centre [$bterm getBBox]] }
  }
  eco_fail "net [$net getName] has no driver"
}

# Nearest unused spare of a kind to a point, never one taken before
proc nearest_spare {kind x y} {
  set best NULL
  set best_distance 0
  foreach spare [dict get $::free_spares $kind] {
    if {[dict exists $::taken $spare]} continue
    lassign [centre [$spare getBBox]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { eco_fail "no unused spare of kind $kind is left" }
  dict set ::taken $best 1
  list $best $best_distance
}

# Kinds and their logic inputs
set kind_pins {
  inv   {A}
  buf   {A}
  nand2 {A B}
  nor2  {A B}
  aoi21 {A1 A2 B}
  oai21 {A1 A2 B}
  aoi22 {A1 A2 B1 B2}
  oai22 {A1 A2 B1 B2}
  mux   {A1 A2 B1 B2}
}

# Read the list
set lines {}
set all_names {}
set file [open $::env(ECO_LIST)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {$words eq {}} continue
  set where "$::env(ECO_LIST) line $number"
  switch -- [lindex $words 0] {
    splice {
      if {[llength $words] != 4} { eco_fail "$where: expected 'splice KIND INSTANCE PIN', read '$line'" }
    }
    spare {
      if {[llength $words] < 4} { eco_fail "$where: expected 'spare NAME KIND SIGNAL...', read '$line'" }
      set name [lindex $words 1]
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} { eco_fail "$where: $name is no plain name" }
      if {$name in $all_names} { eco_fail "$where: $name is defined twice" }
      lappend all_names $name
    }
    rewire {
      if {[llength $words] != 4} { eco_fail "$where: expected 'rewire INSTANCE PIN SIGNAL', read '$line'" }
    }
    default {
      eco_fail "$where: expected splice, spare or rewire, read '$line'"
    }
  }
  lappend lines [list $where $words]
}
close $file
if {$lines eq {}} {
  eco_fail "$::env(ECO_LIST) lists no change"
}

# Resolve every name
# Nothing changes here, so the nets found are those before the change.
set changes {}
set defined {}
set moved {}
set sinks_of {}
foreach entry $lines {
  lassign $entry where words
  switch -- [lindex $words 0] {
    splice {
      lassign $words - kind inst_name pin_name
      set sink [find_sink $inst_name $pin_name]
      if {$kind ni {buf inv}} { eco_fail "splice takes buf or inv, not $kind" }
      if {[dict exists $moved $sink]} { eco_fail "$where: $inst_name/$pin_name is changed twice" }
      dict set moved $sink 1
      lappend changes [dict create type splice kind $kind sink $sink pin $inst_name/$pin_name]
    }
    spare {
      set signals [lassign $words - name kind]
      if {![dict exists $kind_pins $kind]} {
        eco_fail "$where: spare takes one of [dict keys $kind_pins], not $kind"
      }
      set pins [dict get $kind_pins $kind]
      if {[llength $signals] != [llength $pins]} {
        eco_fail "$where: $kind takes [llength $pins] signals ([join $pins {, }]), read [llength $signals]"
      }
      set inputs {}
      foreach pin_name $pins signal $signals {
        lappend inputs $pin_name [resolve_signal $signal $defined $all_names]
      }
      dict set defined $name [llength $changes]
      lappend changes [dict create type spare name $name kind $kind inputs $inputs]
    }
    rewire {
      lassign $words - inst_name pin_name signal
      set sink [find_sink $inst_name $pin_name]
      if {[dict exists $moved $sink]} { eco_fail "$where: $inst_name/$pin_name is changed twice" }
      dict set moved $sink 1
      set source [resolve_signal $signal $defined $all_names]
      if {[lindex $source 0] eq "name"} { dict lappend sinks_of [lindex $source 1] $sink }
      lappend changes [dict create type rewire sink $sink pin $inst_name/$pin_name source $source]
    }
  }
}

# Unused spares by kind
# A spare is unused while its output drives no net. Cells that the list rewires are left out.
set free_spares {}
foreach kind [dict keys $kind_pins] { dict set free_spares $kind {} }
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z][0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} continue
  if {![dict exists $free_spares $kind]} continue
  set output [output_pin $inst]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
  dict lappend free_spares $kind $inst
}
set taken {}
dict for {sink -} $moved { dict set taken [$sink getInst] 1 }

# Choose the spares
# In list order, so a spare is placed against the spares of earlier lines where they sit.
set place_of {}
for {set index 0} {$index < [llength $changes]} {incr index} {
  set change [lindex $changes $index]
  set type [dict get $change type]
  if {$type eq "rewire"} continue
  if {$type eq "splice"} {
    lassign [centre [[[dict get $change sink] getInst] getBBox]] x y
  } else {
    set points {}
    foreach {pin_name source} [dict get $change inputs] {
      lassign $source form value
      if {$form eq "net"} {
        lappend points [driver_point $value]
      } else {
        lappend points [dict get $place_of $value]
      }
    }
    if {[dict exists $sinks_of [dict get $change name]]} {
      foreach sink [dict get $sinks_of [dict get $change name]] {
        lappend points [centre [[$sink getInst] getBBox]]
      }
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
  }
  lassign [nearest_spare [dict get $change kind] $x $y] spare distance
  regexp {^spare_([a-z][0-9]+)_} [$spare getName] -> group
  dict set change spare $spare
  dict set change group $group
  dict set change distance $distance
  if {$type eq "spare"} {
    foreach pin_name [dict get $kind_pins [dict get $change kind]] {
      if {[$spare findITerm $pin_name] eq "NULL"} { eco_fail "spare [$spare getName] has no pin $pin_name" }
    }
    dict set place_of [dict get $change name] [centre [$spare getBBox]]
    set net_name eco_[dict get $change name]
    if {[$block findNet $net_name] ne "NULL"} { eco_fail "a net $net_name is already in the layout" }
    dict set change net_name $net_name
  }
  lset changes $index $change
}

# The edits, inside an incremental global route so that only the touched nets get new guides
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Spares, and some of the cells and nets they meet, are kept from the repairs by dont_touch: lift it for the
# edits and set it again after
set held {}
proc lift {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    lappend ::held $object
    $object setDoNotTouch 0
  }
}

set touched {}
set new_nets {}
set logic {}
set spares_used {}
set pins_moved {}
set splice_index 0
foreach change $changes {
  set type [dict get $change type]

  # Splice
  if {$type eq "splice"} {
    set sink [dict get $change sink]
    set spare [dict get $change spare]
    set net [$sink getNet]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} { set spare_in $iterm }
    }
    set tie_net [$spare_in getNet]
    foreach object [list $spare [$sink getInst] $net $tie_net] { lift $object }
    if {$tie_net ne "NULL"} {
      $spare_in disconnect
      dict set touched [$tie_net getName] $tie_net
    }
    $sink disconnect
    $spare_in connect $net
    set new_net [odb::dbNet_create $block "eco_spare_net_$splice_index"]
    $new_net setSigType SIGNAL
    [output_pin $spare] connect $new_net
    $sink connect $new_net
    if {$spare in $held} { $new_net setDoNotTouch 1 }
    dict set touched [$net getName] $net
    dict set touched [$new_net getName] $new_net
    lappend spares_used [list [dict get $change pin] [dict get $change kind] [$spare getName] \
      [dict get $change group] [dict get $change distance]]
    lappend pins_moved [list [dict get $change pin] [$net getName] [$new_net getName]]
    puts "ECO: [$spare getName] spliced in front of [dict get $change pin], [microns [dict get $change distance]] um away"
    incr splice_index
    continue
  }

  # Spare gate
  if {$type eq "spare"} {
    set spare [dict get $change spare]
    lift $spare
    set names {}
    foreach {pin_name source} [dict get $change inputs] {
      lassign $source form value
      set net [expr {$form eq "net" ? $value : [dict get $new_nets $value]}]
      set spare_in [$spare findITerm $pin_name]
      set tie_net [$spare_in getNet]
      lift $tie_net
      lift $net
      if {$tie_net ne "NULL"} {
        $spare_in disconnect
        dict set touched [$tie_net getName] $tie_net
      }
      $spare_in connect $net
      dict set touched [$net getName] $net
      lappend names [$net getName]
    }
    set new_net [odb::dbNet_create $block [dict get $change net_name]]
    $new_net setSigType SIGNAL
    [output_pin $spare] connect $new_net
    if {$spare in $held} { $new_net setDoNotTouch 1 }
    dict set new_nets [dict get $change name] $new_net
    dict set touched [$new_net getName] $new_net
    lappend logic "[$new_net getName] = [dict get $change kind]([join $names {, }])"
    lappend spares_used [list [dict get $change name] [dict get $change kind] [$spare getName] \
      [dict get $change group] [dict get $change distance]]
    puts "ECO: [dict get $change name] = [dict get $change kind] on [$spare getName] (group\
      [dict get $change group]), [microns [dict get $change distance]] um from its logic"
    continue
  }

  # Rewire
  set sink [dict get $change sink]
  lassign [dict get $change source] form value
  set net [expr {$form eq "net" ? $value : [dict get $new_nets $value]}]
  set old_net [$sink getNet]
  foreach object [list [$sink getInst] $old_net $net] { lift $object }
  $sink disconnect
  $sink connect $net
  dict set touched [$old_net getName] $old_net
  dict set touched [$net getName] $net
  lappend pins_moved [list [dict get $change pin] [$old_net getName] [$net getName]]
  puts "ECO: [dict get $change pin] moved from [$old_net getName] to [$net getName]"
}

# Wires of the touched nets go, so that each is routed again from its new guides
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach object $held { $object setDoNotTouch 1 }

# Report
set report [open $::env(ECO_REPORT) w]
if {$logic ne {}} {
  puts $report "Logic of the spare lines"
  foreach equation $logic { puts $report "  $equation" }
  puts $report ""
}
set width 4
foreach row $spares_used { set width [expr {max($width, [string length [lindex $row 0]])}] }
puts $report "Spares used"
puts $report [format "  %-*s  %-5s  %-22s  %-5s  %9s" $width line kind cell group distance]
foreach row $spares_used {
  lassign $row line kind cell group distance
  puts $report [format "  %-*s  %-5s  %-22s  %-5s  %6s um" $width $line $kind $cell $group [microns $distance]]
}
puts $report ""
puts $report "Pins moved (old net -> new net)"
foreach row $pins_moved {
  lassign $row pin old_net new_net
  puts $report "  $pin  $old_net -> $new_net"
}
puts $report ""
puts $report "Nets changed ([dict size $touched])"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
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
puts "ECO PASS: [llength $changes] changes routed"
