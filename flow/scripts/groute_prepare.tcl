# ----------------------------------------------------------------------
# groute_prepare.tcl
# Setup repair alone at global route
# ----------------------------------------------------------------------

# Hold is repaired after the clock tree, on the flow's placement
# estimate, and closed on extracted wires by the closure ECO of the
# routed database. The repair after global route, on the global route's
# estimate, repairs setup only: on it the top found 1,732 hold misses
# after the tree's repair and took 1,764 cells, and the partition found
# 13 and took 320, most of which sign-off's timer did not need
# (runs/r15_hold_cells.rst).
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper {*}$args -setup
}
