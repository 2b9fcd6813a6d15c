# ----------------------------------------------------------------------
# column_density.tcl
# Cell density cap in the SRAM columns
# ----------------------------------------------------------------------

# Global placement filled each 12 um column between the macros of a pair
# with some 1,000 cells, most of them pattern syndrome and LRP search
# logic, beside the SRAM registers and their hold cells. Their wires took
# the vertical tracks that the 288 SRAM pins need on their way down, and
# the router then ran wires on M5 over the west macro and across its pin
# edge on M6. A partial blockage caps the cell density in each column over
# the height of its macros, for global placement alone.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]

foreach {west east} $macros {
  set x0 [expr {double([$west xMax]) / $dbu}]
  set x1 [expr {double([$east xMin]) / $dbu}]
  set y0 [expr {double(max([$west yMin], [$east yMin])) / $dbu}]
  set y1 [expr {double(min([$west yMax], [$east yMax])) / $dbu}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::env(COLUMN_DENSITY)
  puts [format "Columns: cell density at most %s%% in (%.2f %.2f) to (%.2f %.2f)" \
    $::env(COLUMN_DENSITY) $x0 $y0 $x1 $y1]
}

