# ----------------------------------------------------------------------
# lift_regions.tcl
# Strip regions removed once global placement is done
# ----------------------------------------------------------------------

# The regions guide the global placement alone. Repair buffers join no
# group, and a region keeps every other cell out, so the buffers of nets
# that all lanes share (scan enable, selects, resets) would be pushed into
# the channels. The registers keep their places in the strips.
set block [ord::get_db_block]
set lifted 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr lifted
}
puts "Strips: $lifted regions lifted after global placement"
