# ============================================================================
# fences.tcl   release the placement fences after global placement
# ============================================================================

# Buffers from timing repair and the clock tree join no group, and the
# detailed placer would push them out of every fence, so the fences end here
# with the members where global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
