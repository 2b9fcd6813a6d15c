# ----------------------------------------------------------------------
# top_cts_prepare.tcl
# Clock wire values of the top's tree
# ----------------------------------------------------------------------

set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
