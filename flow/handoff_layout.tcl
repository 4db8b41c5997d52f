# Abstract and netlists of the routed block for hand-off

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc add_header {path text} {
  set file [open $path]
  set body [read $file]
  close $file
  set file [open $path w]
  puts $file "// mxiq, $text, written by make handoff from the routed layout of run $::env(HANDOFF_RUN)"
  puts -nonewline $file $body
  close $file
}

# Obstructions cover the whole block on every layer that it uses, because the block routes M1 to M7 and carries
# its own grid on M8 and M9. Pins keep their shapes on M4 and M5, and VDD and VSS their straps on M9.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Physical-only cells
# A cell without a signal pin (fill, decap, tap) has no place in a logical netlist. Tie cells drive logic and stay.
set physical_only {}
set masters [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]]
foreach name $masters {
  set master [[ord::get_db] findMaster $name]
  set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
  if {![llength $signals]} { lappend physical_only $name }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} { incr removed }
}
puts "physical-only masters: $physical_only"
puts "netlist: [expr {[llength [$block getInsts]] - $removed}] cells, $removed physical-only cells left out"
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
add_header $::env(HANDOFF_NETLIST) "netlist without physical-only cells"

# Every placed cell, with its supply pins connected, for LVS and power analysis at the chip
puts "physical netlist: [llength [$block getInsts]] cells"
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
add_header $::env(HANDOFF_PHYSICAL_NETLIST) "netlist of every placed cell with its supply pins"
