# ----------------------------------------------------------------------
# block_timing.tcl
# Liberty view of the routed partition at one corner
# ----------------------------------------------------------------------

# One corner in the session. With several loaded, the fast view takes
# the slow clock to output and hides hold misses at the level above.
set corner $::env(BLOCK_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(BLOCK_DATABASE)

# Port delays follow the built tree, as in the layout
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BLOCK_SPEF)

# The model carries the tree's own latency, not the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(BLOCK_VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "Views: $::env(DESIGN_NAME)_$corner.lib from [file tail $::env(BLOCK_DATABASE)]"
