# ----------------------------------------------------------------------
# macro_place.tcl
# SRAMs in facing pairs along the north edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL" && $site ne ""} break
}
set row_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -dictionary -index 0 $macros] { lindex $entry 1 }]
set centres $::env(MACRO_PAIR_CENTRES)
if {[llength $macros] != 2 * [llength $centres]} {
  utl::error FLW 911 "Macros: [llength $macros] found, [expr {2 * [llength $centres]}] planned"
}

# Each pair faces its pins into a column between the two macros: the
# west macro is mirrored (MY) and the east one stands as drawn (R0).
# Both pin edges of a column lie on the global router's gcell grid. A
# gcell that an SRAM edge only clips counts as blocked on M2 to M4, which
# took the column's last free tracks beside the pins.
set gcell  [expr {round($::env(MACRO_GCELL_PITCH) * $dbu)}]
set column [expr {round($::env(MACRO_PAIR_COLUMN) * $dbu / $gcell) * $gcell}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

set index 0
foreach fraction $centres {
  set west [lindex $macros $index]
  set east [lindex $macros [expr {$index + 1}]]
  incr index 2

  set width  [[$west getMaster] getWidth]
  set height [[$west getMaster] getHeight]
  set centre [expr {[$core xMin] + $fraction * [$core dx]}]
  set west_edge [expr {round(($centre - $column / 2.0) / $gcell) * $gcell}]
  set west_x [expr {$west_edge - $width}]
  set east_x [expr {$west_edge + $column}]
  set y      [expr {[$core yMin] + (([$core dy] - $height) / $row_height) * $row_height}]

  place_macro -macro_name [$west getName] -orientation MY \
    -location [list [expr {double($west_x) / $dbu}] [expr {double($y) / $dbu}]]
  place_macro -macro_name [$east getName] -orientation R0 \
    -location [list [expr {double($east_x) / $dbu}] [expr {double($y) / $dbu}]]

  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    set box [$inst getBBox]
    puts [format "Macros: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
