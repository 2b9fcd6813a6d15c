# ----------------------------------------------------------------------
# pdn.tcl
# Power grid: rails, straps, supply pins and SRAM connections
# ----------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Cell grid
# ======================================================================

# Rails on M1 and M2 along the rows, straps on M5 across them and on M6
# along them. The M6 straps are the supply pins, which the level above
# joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ======================================================================
# SRAMs
# ======================================================================

# The SRAM's supply pins are M4 bars across its width. M5 straps five
# times as dense as the cell grid's take them through V4 and join the
# M6 straps above. With the cell grid's straps alone an SRAM's 2 mW
# dropped 1.25% at its centre.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
