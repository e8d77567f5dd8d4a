# ===========================================================================
# release_fences.tcl : fences guide global placement only
# ===========================================================================

# Repair and tree buffers join no group, so a fence kept past global
# placement would push them away from the cells they serve. The fences go
# once their cells stand inside them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
