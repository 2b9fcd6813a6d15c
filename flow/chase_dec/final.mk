# ----------------------------------------------------------------------
# final.mk
# Final report settings of the partition
# ----------------------------------------------------------------------

# The final extraction, which the partition's views, the flat timing
# check and the closure read, counts the vias as sign-off does.
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW_DIR)/scripts/via_resistance.tcl
