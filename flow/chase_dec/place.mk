# ----------------------------------------------------------------------
# place.mk
# Placement settings of the Chase decoder partition
# ----------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Scan chains stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS           = 4

# Report of the LRP search's own worst paths
export REPORT_UNIT_LRP = u_front.u_lrp*
