# ----------------------------------------------------------------------
# save_views.tcl
# DEF and netlist of a saved database
# ----------------------------------------------------------------------

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)

# Tap cells have no function, and equivalence checks take none
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_FILE)
