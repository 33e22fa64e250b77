# ----------------------------------------------------------------------------
# detail_place_pre.tcl
# Register file region removed ahead of legalization
# ----------------------------------------------------------------------------

# The region has shaped global placement. Repair and clock tree buffers join
# no group, and the detailed placer keeps every cell outside a group out of
# its region, so the region goes before legalization. Its cells keep the
# places that global placement gave them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The detailed placer takes a blockage at reduced density for a full one,
# so the pin band goes once it has thinned global placement
if {[info exists ::env(RFIX_BAND_ROWS)]} {
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
