# ----------------------------------------------------------------------
# pdn.tcl
# Top power grid with its M7 to M9 mesh
# ----------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Top grid
# ======================================================================

# Cell rails on M1 and M2 and straps on M5 and M6 for the top's own
# cells. The partitions' abstracts close M1 to M6, so these end at the
# partition edges and stay in the strips, channels and margins. M7
# straps run over the whole core under the M8 and M9 mesh, whose M9
# straps are the supply pins of the block.
#
# The mesh carries some 550 mA a rail to the eight partitions. Straps
# under 1 um wide keep the kit's 0.5 um spacing rather than 1 um, so a
# 4 um pitch gives each rail a quarter of both layers, and keeps a strap
# of each rail under its bump columns, which stand 10 um apart.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 0.96  -spacing 1.04  -pitch 4.0  -offset 4.32
add_pdn_stripe -grid top -layer M9 -width 0.96  -spacing 1.04  -pitch 4.0  -offset 4.32

# The default via arrays from M6 up break the kit's cut spacing, so the
# cut pitch is set on those layers.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# Partitions
# ======================================================================

# The partition's supply pins are its M6 straps. The top's M7 straps
# cross them and take them through V6.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(PARTITION_MASTER)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
