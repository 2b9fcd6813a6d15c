# ----------------------------------------------------------------------
# post_floorplan.tcl
# Scan cells, then the strip regions
# ----------------------------------------------------------------------

# The scan step makes new instances under the old names, so the regions
# are filled after it.
source [file join $::env(DESIGN_DIR) .. scripts scan_swap.tcl]
source [file join $::env(DESIGN_DIR) strips.tcl]
