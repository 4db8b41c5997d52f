# Port buffers: every switching input port drives a single buffer or inverter
#
# Placement's port buffering and timing-driven placement leave a few inputs wired straight to logic (the matrix
# unit's ready drove a two-input AND after placement). Each such input gets a buffer here, ahead of the setup
# repair, so that the port's load is one small cell. Clock inputs are left to the tree, and the scan inputs, which
# only the scan chains read, to the shift constraints.

set ::port_buffer_count 0
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  set buffered 0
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
    incr ::port_buffer_count
    incr buffered
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_L \
      -buffer_name port_buf_$::port_buffer_count -net_name port_net_$::port_buffer_count
    puts "Port buffers: $name had [llength $loads] loads without a buffer"
  }
  puts "Port buffers: $buffered inputs buffered"
}
buffer_input_ports

# Hold delay on the row data inputs
# Rows on ld_data and mu_res_data are taken into skid registers whose enables come from ld_valid and mu_res_valid.
# Their minimum input delay of 0 needs some 30 ps of hold delay at FF. Left to hold repair, it lands on the
# register's D pin, which the enable path shares, and three buffers there cost the worst setup path 85 ps at SS.
# A delay cell behind each data port's buffer holds the data alone.
set hold_delay_cell HB4xp67_ASAP7_75t_R
set hold_delay_count 0
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {ld_data\[*} $name] && ![string match {mu_res_data\[*} $name]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 985 "Input $name drives [llength $loads] pins, not one port buffer"
  }
  set port_buffer [[lindex $loads 0] getInst]
  set buffered [[$port_buffer findITerm Y] getNet]
  incr hold_delay_count
  insert_buffer -net [$buffered getName] -buffer_cell $hold_delay_cell \
    -buffer_name port_hold_$hold_delay_count -net_name port_hold_net_$hold_delay_count
}
puts "Port buffers: $hold_delay_count row data inputs with a hold delay cell"
