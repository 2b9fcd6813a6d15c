# ----------------------------------------------------------------------
# outline.tcl
# Die and core from the synthesized area
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL" && $site ne ""} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cells and macros at their LEF sizes. A flip-flop counts as the scan
# cell that replaces it after the floorplan, and a reset flip-flop with
# its scan multiplexer, so that the starting utilization includes scan.
proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set db  [ord::get_db]
set mux [master_area [$db findMaster AO22x1_ASAP7_75t_L] $dbu]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[string match DFFASRHQN* $name]} {
    set area [expr {$area + $mux}]
  }
  set area [expr {$area + [master_area $master $dbu]}]
}

# Core at the starting utilization, rounded up to whole sites and rows.
# A speed grade keeps the released outline instead.
if {[info exists ::env(OUTLINE_DIE_AREA)]} {
  set ::env(DIE_AREA)  $::env(OUTLINE_DIE_AREA)
  set ::env(CORE_AREA) $::env(OUTLINE_CORE_AREA)
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set width  [expr {$core_x1 - $core_x0}]
  set height [expr {$core_y1 - $core_y0}]
} else {
  set core_area [expr {$area * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]
  set width     [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
  set height    [expr {$width * $::env(FLOORPLAN_ASPECT)}]
  set width     [expr {ceil($width / $site_width) * $site_width}]
  set height    [expr {ceil($height / $row_height) * $row_height}]

  set margin $::env(FLOORPLAN_MARGIN)
  set die_x  [expr {$width + 2 * $margin}]
  set die_y  [expr {$height + 2 * $margin}]

  set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_x $die_y]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
}

puts [format "Outline: %.1f um2 of cells and macros, core %.3f x %.3f um at %.1f%%" \
  $area $width $height [expr {100.0 * $area / ($width * $height)}]]
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
