# Setup repair on the placed design, with ideal clocks, before the tree

source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -placement
repair_timing_helper -setup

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
source [file join [file dirname [info script]] collar_fence.tcl]
detailed_placement
optimize_mirroring
estimate_parasitics -placement
