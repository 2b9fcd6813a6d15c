# ----------------------------------------------------------------------
# report_place.tcl
# Placed timing, area use and congestion of the top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out

proc to_file {file script} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$failed} { error $message }
}

proc value_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

set summary {}
proc note {line} {
  global summary
  lappend summary $line
  puts $line
}

# Constraints: every endpoint timed
to_file $out/check_setup.txt {
  check_setup -verbose
}
set stream [open $out/check_setup.txt]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [read $stream] -> unconstrained
close $stream

# ======================================================================
# Setup at the slow corner
# ======================================================================

# The partitions are timed by their Liberty views, so these paths stop
# at the partition pins.
to_file $out/place_timing.txt {
  puts "Placed timing of the top, slow corner, parasitics from placement"
  report_units
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1
}

# Each endpoint's worst path, by interface: from its start and end
proc side {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [lindex [split $name {[}] 0]"
  }
  if {[regexp {^u_dec\d+/([a-z_]+)} $name -> port]} {
    return "partition $port"
  }
  return register
}

set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set classes {}
foreach path $ends {
  set class "[side [get_property $path startpoint]] -> [side [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list $slack 0 0.0 $path]
  }
  lassign [dict get $classes $class] worst count tns first
  if {$slack < 0} {
    incr count
    set tns [expr {$tns + $slack}]
  }
  dict set classes $class [list [expr {min($worst, $slack)}] $count $tns $first]
}

to_file $out/place_interfaces.txt {
  puts [format "%-32s %10s %8s %12s" "start -> end (slow corner)" "worst ps" "failing" "tns ps"]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] worst count tns
    puts [format "%-32s %10.1f %8d %12.1f" $class $worst $count $tns]
  }
  foreach class [lsort [dict keys $classes]] {
    puts "\nWorst path, $class"
    report_checks -path_delay max -corner slow -through [get_property [lindex [dict get $classes $class] 3] endpoint] \
      -fields {fanout cap slew} -digits 1 -format full_clock_expanded
  }
}

note [format "Setup at SS: WNS %.1f ps, TNS %.1f ps, %d endpoints, %d unconstrained" \
  [expr {min(0.0, [worst_slack -max])}] [total_negative_slack -max] [llength $ends] $unconstrained]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] worst count tns
  note [format "  %-30s worst %8.1f ps, %5d failing, TNS %10.1f ps" $class $worst $count $tns]
}
note [format "Hold before the tree, ideal clocks, SS and FF: worst %.1f ps" [worst_slack -min]]

# ======================================================================
# Power grid
# ======================================================================

# Every shape of each supply, the partitions' M6 pins among them, must
# reach the M9 straps
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 984 "Power grid: $net has shapes that reach no supply pin"
  }
  note "Power grid: every shape of $net is connected"
}

# ======================================================================
# Area use by strip, channel and margin
# ======================================================================

source [file join $::env(DESIGN_DIR) plan.tcl]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# Areas of the top, each a list of boxes between the partitions
set rows_top [expr {$south_margin + ($rows - 1) * $row_pitch + $part_height}]
set areas [dict create \
  "west strip"       [list [list $core_x0 $core_y0 $west_x $core_y1]] \
  "east strip"       [list [list $east_x $core_y0 $core_x1 $core_y1]] \
  "south margin"     [list [list $west_x $core_y0 $east_x $south_margin]] \
  "north margin"     [list [list $west_x $rows_top $east_x $core_y1]] \
  "vertical channel" [list [list [expr {$west_x + $part_width}] $south_margin [expr {$west_x + $column_pitch}] $rows_top]]]
set channels {}
for {set row 1} {$row < $rows} {incr row} {
  set low  [expr {$south_margin + ($row - 1) * $row_pitch + $part_height}]
  set high [expr {$south_margin + $row * $row_pitch}]
  lappend channels [list $west_x $low [expr {$west_x + $part_width}] $high] \
    [list [expr {$west_x + $column_pitch}] $low $east_x $high]
}
dict set areas "horizontal channels" $channels

set cell_area {}
set cell_count {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name boxes} $areas {
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict incr cell_count $name
        dict set cell_area $name [expr {[value_or $cell_area $name 0.0] + double([$master getWidth]) * [$master getHeight]}]
      }
    }
  }
}

note "Cells and utilization by area, taps aside"
dict for {name boxes} $areas {
  set total 0.0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set used [value_or $cell_area $name 0.0]
  note [format "  %-20s %6d cells %9.1f um2 of %9.1f um2  %5.1f%%" $name [value_or $cell_count $name 0] \
    [expr {$used / $dbu / $dbu}] [expr {$total / $dbu / $dbu}] [expr {100.0 * $used / $total}]]
}
if {$unplaced} {
  utl::error FLW 981 "$unplaced cells are not placed"
}

# ======================================================================
# Congestion
# ======================================================================

# Global route of the placed top. The router lists the gcells that it
# left over capacity, and writes no list when there are none.
source $::env(FASTROUTE_TCL)
to_file $out/place_route.txt {
  global_route -allow_congestion -congestion_report_file $out/place_congestion.rpt
}

set crowded {}
set worst_use {}
if {[file exists $out/place_congestion.rpt]} {
  set stream [open $out/place_congestion.rpt]
  set text [read $stream]
  close $stream
  foreach {all capacity usage x0 y0 x1 y1} [regexp -all -inline \
      {capacity:(\d+) usage:(\d+) congestion:\d+\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    set where "over partitions"
    dict for {name boxes} $areas {
      foreach area $boxes {
        lassign $area ax0 ay0 ax1 ay1
        if {$x >= $ax0 && $x < $ax1 && $y >= $ay0 && $y < $ay1} { set where $name }
      }
    }
    dict incr crowded $where
    dict set worst_use $where [expr {max([value_or $worst_use $where 0.0], $capacity ? double($usage) / $capacity : 99.0)}]
  }
} else {
  set stream [open $out/place_route.txt]
  set text [read $stream]
  close $stream
  if {[regexp {GRT-0115} $text]} {
    utl::error FLW 983 "Global route ended with congestion but wrote no list of it"
  }
}
note "Global route: [expr {[dict size $crowded] ? [tcl::mathop::+ {*}[dict values $crowded]] : 0}] gcell edges over capacity"
dict for {where count} $crowded {
  note [format "  %-20s %6d crowded gcell edges, worst use %5.0f%% of capacity" $where $count [expr {100.0 * [dict get $worst_use $where]}]]
}

# Each passage between the partitions is cut across its middle: the
# channels and margins under each column, and the vertical channel
# beside each row. A net crosses a cut when one of its route guides on a
# layer of the passage's direction spans the cut line.
set passages {}
set row_ys [lsort -integer -unique [lmap {inst corner} $places { lindex $corner 1 }]]
set bottoms [concat [list $core_y0] [lmap y $row_ys { expr {$y + $part_height} }]]
set tops    [concat $row_ys [list $core_y1]]
set names [list "south margin"]
for {set row 1} {$row < $rows} {incr row} {
  lappend names "channel [expr {$row - 1}]-$row"
}
lappend names "north margin"
foreach name $names low $bottoms high $tops {
  foreach {column x} [list west [expr {$west_x + $part_width / 2}] east [expr {$west_x + $column_pitch + $part_width / 2}]] {
    lappend passages [list "$name, $column column" HORIZONTAL $x $low $high]
  }
}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {[lindex $row_ys $row] + $part_height / 2}]
  lappend passages [list "vertical channel, row $row" VERTICAL $y [expr {$west_x + $part_width}] [expr {$west_x + $column_pitch}]]
}

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set hits {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set direction [[$guide getLayer] getDirection]
    foreach passage $passages {
      lassign $passage name along cut low high
      if {$direction ne $along || [dict exists $hits $name]} continue
      if {$along eq "HORIZONTAL"} {
        set spans [expr {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $low && [$box yMin] < $high}]
      } else {
        set spans [expr {[$box yMin] < $cut && [$box yMax] > $cut && [$box xMax] > $low && [$box xMin] < $high}]
      }
      if {$spans} {
        dict set hits $name 1
        dict incr crossing $name
      }
    }
  }
}

# Tracks of the signal layers of the passage's direction within it
proc passage_tracks {block along low high} {
  set count 0
  set low_level  [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low_level || $level > $high_level || [$layer getDirection] ne $along} continue
    set grid [$block findTrackGrid $layer]
    set coords [expr {$along eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    foreach coord $coords {
      if {$coord > $low && $coord < $high} { incr count }
    }
  }
  return $count
}

note "Crossings of the channels and margins at their middle (nets against the signal tracks, $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), before the router's own derating)"
foreach passage $passages {
  lassign $passage name along cut low high
  set tracks [passage_tracks $block $along $low $high]
  set nets [value_or $crossing $name 0]
  note [format "  %-32s %5d nets %6d tracks  %5.1f%%" $name $nets $tracks [expr {100.0 * $nets / $tracks}]]
}

set stream [open $out/place_summary.txt w]
puts $stream [join $summary \n]
close $stream

if {$unconstrained} {
  utl::error FLW 982 "$unconstrained endpoints are unconstrained, see $out/check_setup.txt"
}
