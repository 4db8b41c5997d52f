# Verilog netlist of a saved layout stage
read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST)
