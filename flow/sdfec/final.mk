# ----------------------------------------------------------------------
# final.mk
# Final report settings of the decoder top level
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the flow's
# drop analysis, so they are set from the extraction rules first.
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW_DIR)/scripts/top_mesh_rc.tcl
