# Setup repair on the placed design, with ideal clocks, before the tree

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] setup_vts.tcl]
estimate_parasitics -placement
with_setup_vts { repair_timing_helper -setup }

# Setup repair folds some port buffers into the logic again (st_ready drove three gates after it), so the inputs are
# buffered once more, and every input's buffer is kept from the repairs that follow.
buffer_input_ports
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk pclk} || [string match {scan_in*} $name]} continue
  if {[$bterm getNet] eq "NULL"} continue
  foreach load [[$bterm getNet] getITerms] {
    if {[regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
      lappend port_buffers [[$load getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "Port buffers: [llength $port_buffers] input buffers kept from repair"

# Hold delay for an input belongs at the loads that need it, behind the port buffer. In run r08x hold repair put a
# 42 ps buffer on the wire from ld_valid to its port buffer, where every path from the port shared it and the worst
# setup endpoints lost 19 ps, so the wires from the ports to their buffers are kept from repair too.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk pclk} || [string match {scan_in*} $name]} continue
  if {[$bterm getNet] eq "NULL"} continue
  lappend port_nets [[$bterm getNet] getName]
}
set_dont_touch [get_nets $port_nets]
puts "Port buffers: [llength $port_nets] wires from input ports kept from repair"
source [file join [file dirname [info script]] collar_fence.tcl]
detailed_placement
optimize_mirroring
estimate_parasitics -placement
