# ----------------------------------------------------------------------
# congestion.tcl
# Routing congestion of the partition after global route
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

# The whole partition, since the lookups east of the SRAMs carry as much
# of the horizontal traffic as the SRAM row
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $dbu}
}]

# The flow's router counts overflow on its own gcells, which the open
# tool's map does not show. Its last congestion report is drawn over the
# map as markers.
set overflow $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[info exists ::env(PICTURE_OVERFLOW)]} {
  set overflow $::env(PICTURE_OVERFLOW)
}
if {[file exists $overflow]} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Overflow $overflow]
  gui::select_marker_category $markers
  puts "Picture: [$markers getMarkerCount] overflow markers from $overflow"
} else {
  puts "Picture: no overflow report at $overflow"
}

# The heat map has data only in a session with the GUI, which must then
# be left by hand
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
gui::dump_heatmap Routing [file rootname $::env(PICTURE_PNG)].csv
set resolution 0.1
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
