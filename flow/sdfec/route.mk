# ----------------------------------------------------------------------
# route.mk
# Routing settings of the decoder top level
# ----------------------------------------------------------------------

# Signals route on M2 to M7 with the cell pins on M1, and over the
# partitions only on M7, which their abstracts leave open. M8 and M9
# carry the power mesh alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The repair after global route repairs setup alone
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/scripts/groute_prepare.tcl
