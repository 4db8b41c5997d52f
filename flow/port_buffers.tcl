# Port buffers: every switching input port drives a single buffer or inverter
#
# Placement's port buffering and timing-driven placement leave a few inputs wired straight to logic (the matrix
# unit's ready drove a two-input AND after placement). Each such input gets a buffer here, ahead of the setup
# repair, so that the port's load is one small cell. Clock inputs are left to the tree, and the scan inputs, which
# only the scan chains read, to the shift constraints.

set port_buffer_cell BUFx3_ASAP7_75t_L
set port_buffer_count 0
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  if {$name in {clk pclk} || [string match {scan_in*} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} continue
  }
  incr port_buffer_count
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -buffer_name port_buf_$port_buffer_count -net_name port_net_$port_buffer_count
  puts "Port buffers: $name had [llength $loads] loads without a buffer"
}
puts "Port buffers: $port_buffer_count inputs buffered"
