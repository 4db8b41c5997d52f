# Abstract and netlist of the routed block for hand-off

read_db $::env(LAYOUT_DB)

# Obstructions cover the whole block on every layer that it uses, because the block routes M1 to M7 and carries
# its own grid on M8 and M9. Pins keep their shapes on M4 and M5, and VDD and VSS their straps on M9.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Netlist without physical-only cells
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { lappend physical_only $master }
}
puts "left out of the netlist: $physical_only"
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
