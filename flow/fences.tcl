# Fences before global placement: the core reset synchronizer and the memory collars

set flow_dir [file dirname [info script]]
source $flow_dir/reset_sync.tcl
source $flow_dir/collar_fence.tcl
