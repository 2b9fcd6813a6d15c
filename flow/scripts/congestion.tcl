# ----------------------------------------------------------------------
# congestion.tcl
# Routing congestion around the SRAMs after global route
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The open tool routes the placed DEF again on the flow's layers and
# adjustments, since it cannot read the routes of the saved database.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file [file rootname $::env(PICTURE_PNG)].rpt

# The SRAM row and the logic below it, 10 um round the macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $dbu}
}]
set die [$block getDieArea]
set area [list [expr {max([lindex $area 0], 0)}] [expr {max([lindex $area 1], 0)}] \
  [expr {min([lindex $area 2], double([$die xMax]) / $dbu)}] [expr {min([lindex $area 3], double([$die yMax]) / $dbu)}]]

# The heat map has data only in a session with the GUI, which must then
# be left by hand
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
gui::dump_heatmap Routing [file rootname $::env(PICTURE_PNG)].csv
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -area $area -resolution $resolution \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(PICTURE_PNG)
exit
