# Setup repair on the placed design, with ideal clocks, before the tree

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
