# ----------------------------------------------------------------------
# top_cts_prepare.tcl
# Clock wire values and trunk of the top's tree
# ----------------------------------------------------------------------

set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

source [file join $::env(DESIGN_DIR) .. scripts top_clock_trunk.tcl]
