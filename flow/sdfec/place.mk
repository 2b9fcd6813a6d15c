# ----------------------------------------------------------------------
# place.mk
# Placement settings of the decoder top level
# ----------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# The input and output registers stand at the pins, so the ports need
# no buffers of their own. Inputs that also reach gates get one by
# their pin after global placement.
export DONT_BUFFER_PORTS = 1

# Global placement leaves the netlist alone, so that no buffer is made
# while the strip regions keep free cells out. The regions are lifted
# before the repair, and the scan chains are stitched by location.
export GPL_KEEP_OVERFLOW     = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/sdfec/post_global_place.tcl

# ======================================================================
# Scan
# ======================================================================

export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
export PORT_BUFFER      = BUFx4_ASAP7_75t_L

# Scan enable tree by level from the leaves: cell, square side in um and
# most loads of each buffer
export SCAN_ENABLE_LEVELS = BUFx4_ASAP7_75t_L   12.0 24 \
                            BUFx12f_ASAP7_75t_L 40.0 9 \
                            BUFx12f_ASAP7_75t_L 120.0 9 \
                            BUFx24_ASAP7_75t_L  400.0 4
export SCAN_ENABLE_ROOT   = BUFx16f_ASAP7_75t_L

# Leaves of the inverted enable, which selects the scan data of the
# reset flip-flops
export SCAN_ENABLE_LEAF_INVERTER = INVx3_ASAP7_75t_L

# Setup repair ahead of detailed placement
export POST_RESIZE_TCL = $(PROJECT_FLOW_DIR)/sdfec/repair_place.tcl
