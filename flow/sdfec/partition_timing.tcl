# ----------------------------------------------------------------------
# partition_timing.tcl
# Liberty view of the partition at one corner
# ----------------------------------------------------------------------

# One corner in the session. With two loaded, the fast view takes the
# slow clock to output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

read_db $::env(VIEW_DATABASE)
# Extraction with the cut layers' resistance (via_resistance.tcl)
source [file join $::env(DESIGN_DIR) .. scripts via_resistance.tcl]
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock tree and wires, as far as the stage of the database has them.
# Behind the tree the view carries the partition's insertion delay.
set stage $::env(VIEW_STAGE)
if {$stage ni {floorplan placed}} {
  set_propagated_clock [all_clocks]
}
switch -- $stage {
  floorplan {}
  placed - cts {
    estimate_parasitics -placement
  }
  groute {
    estimate_parasitics -global_routing
  }
  routed - final {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  default {
    utl::error FLW 991 "Views: no timing set for the stage $stage"
  }
}
puts "Views: $corner view from the $stage database [file tail $::env(VIEW_DATABASE)]"

write_timing_model -corner $corner -library_name chase_dec_$corner \
  $::env(VIEW_DIR)/chase_dec_$corner.lib
