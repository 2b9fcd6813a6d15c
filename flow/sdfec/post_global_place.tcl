# ----------------------------------------------------------------------
# post_global_place.tcl
# Regions lifted, scan, scan enable tree, port buffers
# ----------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) lift_regions.tcl]
source [file join $::env(DESIGN_DIR) .. scripts top_scan_stitch.tcl]
source [file join $::env(DESIGN_DIR) .. scripts top_scan_enable.tcl]
source [file join $::env(DESIGN_DIR) .. scripts top_port_buffers.tcl]
