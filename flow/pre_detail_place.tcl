# ============================================================================
# pre_detail_place.tcl  Density screen removed before legalisation
# ============================================================================

# The floorplan's density screen guides global placement alone. The
# placement check counts the taps under it as faults, so it goes before the
# cells are legalised.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "density screens removed: $removed"
