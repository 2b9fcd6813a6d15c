# ----------------------------------------------------------------------
# route.mk
# Routing settings of the Chase decoder partition
# ----------------------------------------------------------------------

# The repair after global route repairs setup alone
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/scripts/groute_prepare.tcl
