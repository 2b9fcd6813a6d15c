# ----------------------------------------------------------------------
# top_groute_prepare.tcl
# Hold repair options of the top at global route
# ----------------------------------------------------------------------

# The flow's repair after global route takes no options of its own, so
# the top's hold repair options are added to every call of it here.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper {*}$args {*}$::env(TOP_HOLD_REPAIR_ARGS)
}
