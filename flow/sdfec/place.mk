# ----------------------------------------------------------------------
# place.mk
# Placement settings of the decoder top level
# ----------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# The input and output registers stand at the pins, so the ports need
# no buffers of their own.
export DONT_BUFFER_PORTS = 1

# Global placement leaves the netlist alone, so that no buffer is made
# while the strip regions keep free cells out. The regions are lifted
# before the repair.
export GPL_KEEP_OVERFLOW     = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/sdfec/lift_regions.tcl

# Setup repair ahead of detailed placement
export POST_RESIZE_TCL = $(PROJECT_FLOW_DIR)/sdfec/repair_place.tcl
