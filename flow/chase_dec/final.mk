# ----------------------------------------------------------------------
# final.mk
# Final report settings of the partition
# ----------------------------------------------------------------------

# The final extraction, which the partition's views and the flat timing
# check read, takes the cut layers' resistance (via_resistance.tcl).
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW_DIR)/scripts/via_resistance.tcl
