# Setup repair on the placed design, with ideal clocks, before the tree

source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [info script]] collar_fence.tcl]
detailed_placement
optimize_mirroring
estimate_parasitics -placement
