# ----------------------------------------------------------------------
# partitions.tcl
# Partitions placed as blocks in four rows of two
# ----------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) plan.tcl]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [to_dbu $halo_x]
set halo_y [to_dbu $halo_y]

# Inputs face west and outputs east, as the partition is drawn
foreach {inst corner} $places {
  lassign $corner x y
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y

  set box [$inst getBBox]
  puts [format "Partitions: %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
