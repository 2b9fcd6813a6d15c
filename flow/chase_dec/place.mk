# ----------------------------------------------------------------------
# place.mk
# Placement settings of the Chase decoder partition
# ----------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Port buffers are named, since the smallest buffer that is free is now
# a hold delay cell
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# Scan chains stitched by location once the cells have places, after
# the density caps of global placement are lifted
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/chase_dec/post_global_place.tcl
export SCAN_CHAINS           = 4

# Report of the LRP search's own worst paths
export REPORT_UNIT_LRP = u_front.u_lrp*

# Density cap in the SRAM columns during global placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/chase_dec/column_density.tcl
export COLUMN_DENSITY       = 20
