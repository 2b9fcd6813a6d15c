# ----------------------------------------------------------------------
# top_mesh_rc.tcl
# Resistance of the M8 and M9 mesh layers
# ----------------------------------------------------------------------

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final extraction takes the cut layers' resistance (via_resistance.tcl)
source [file join $::env(DESIGN_DIR) .. scripts via_resistance.tcl]
