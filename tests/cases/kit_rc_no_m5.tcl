# ----------------------------------------------------------------------
# kit_rc_no_m5.tcl
# Layer RC with no M5, which the kit update must refuse
# ----------------------------------------------------------------------

set_layer_rc -layer M1 -resistance 0.07 -capacitance 0.10
set_layer_rc -layer M2 -resistance 0.05 -capacitance 0.20
set_layer_rc -layer M3 -resistance 0.04 -capacitance 0.15
set_layer_rc -layer M4 -resistance 0.02 -capacitance 0.19
set_layer_rc -layer M6 -resistance 0.01 -capacitance 0.18
set_layer_rc -layer M7 -resistance 0.01 -capacitance 0.15
set_wire_rc -signal -resistance 0.03 -capacitance 0.17
set_wire_rc -clock -resistance 0.05 -capacitance 0.14

set_layer_rc -via V1 -resistance 0.02
set_layer_rc -via V4 -resistance 0.01
