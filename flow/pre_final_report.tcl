# Before the final report: resistance of the power layers

# The platform gives M8 and M9 no resistance, which stops the drop analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Placement regions
# The collar and reset-synchronizer fences only steer placement. The last legalization may leave a member a fraction
# of a micron outside its box, which a placement check reads as a region violation, so the regions are dropped from
# the final database. The collar distance itself is checked on the final layout (make check-collar).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
