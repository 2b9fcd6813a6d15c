# ----------------------------------------------------------------------
# post_global_place.tcl
# Density caps lifted, then the scan chains stitched
# ----------------------------------------------------------------------

# The legalizer counts the taps under a partial blockage as misplaced,
# so the caps serve global placement alone.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join $::env(DESIGN_DIR) .. scripts scan_stitch.tcl]
