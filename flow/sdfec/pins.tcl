# ----------------------------------------------------------------------
# pins.tcl
# Top pins by lane and edge
# ----------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) plan.tcl]

set die [$block getDieArea]

# Signal ports whose names fit the patterns, each bus in bit order
proc ports_matching {block patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} continue
      if {![regexp {\[(\d+)\]$} $name -> index]} {
        set index -1
      }
      lappend bits [list $index $name]
    }
    lappend found {*}[lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  }
  return $found
}

# Track coordinates of a layer across its direction, within low to high
proc layer_tracks {block layer_name low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set all [$grid getGridY]
  } else {
    set all [$grid getGridX]
  }
  return [lmap coord $all { expr {$coord >= $low && $coord <= $high ? $coord : [continue]} }]
}

# Pins spread evenly over the tracks of a span, the first name lowest.
# The shape is the layer's width across and eight times that along.
proc place_spread {block names layer_name low high edge} {
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set width  [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {8 * $width}]
  set tracks [layer_tracks $block $layer_name $low $high]
  set count  [llength $names]
  if {$count > [llength $tracks]} {
    utl::error FLW 961 "Pins: $count pins for [llength $tracks] $layer_name tracks on the $edge edge"
  }
  set step [expr {double([llength $tracks]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {double([lindex $tracks [expr {int(($i + 0.5) * $step)}]]) / $dbu}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $track]; set size [list $length $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $track]; set size [list $length $width] }
      south { set location [list $track [expr {[$die yMin] / double($dbu) + $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -pin_size $size -location $location \
      -force_to_die_boundary
  }
}

set side_layer $::env(TOP_PINS_LAYER_SIDE)
set foot_layer $::env(TOP_PINS_LAYER_FOOT)

# ======================================================================
# West and east edges
# ======================================================================

# Lane k's bits stand in front of row k and half of the channel on
# either side, rising from south to north. The lane's controls stand at
# the middle of the edge, between the two middle lanes.
set middle  [expr {([lindex $lanes [expr {$rows / 2 - 1}] 1] + [lindex $lanes [expr {$rows / 2}] 0]) / 2}]
set control [to_dbu $::env(TOP_PINS_CONTROL_SPAN)]

foreach edge {west east} {
  set buses    $::env(TOP_PINS_[string toupper $edge]_LANES)
  set controls [ports_matching $block $::env(TOP_PINS_[string toupper $edge]_MIDDLE)]

  set per_lane {}
  foreach bus $buses {
    set bits [ports_matching $block [list $bus]]
    if {[llength $bits] % $rows} {
      utl::error FLW 962 "Pins: $bus has [llength $bits] bits, not a multiple of $rows lanes"
    }
    set width [expr {[llength $bits] / $rows}]
    for {set lane 0} {$lane < $rows} {incr lane} {
      dict lappend per_lane $lane {*}[lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
    }
  }

  for {set lane 0} {$lane < $rows} {incr lane} {
    lassign [lindex $lanes $lane] low high
    if {$lane == $rows / 2 - 1} { set high [expr {$middle - $control / 2}] }
    if {$lane == $rows / 2}     { set low  [expr {$middle + $control / 2}] }
    place_spread $block [dict get $per_lane $lane] $side_layer $low $high $edge
  }
  place_spread $block $controls $side_layer [expr {$middle - $control / 2 + 1}] [expr {$middle + $control / 2 - 1}] $edge
  puts "Pins: [llength [concat {*}[dict values $per_lane]]] lane pins and [llength $controls] controls on the $edge edge"
}

# ======================================================================
# South edge
# ======================================================================

# The clock pin stands at the south end of the vertical channel, the
# test and core reset pins west of it and the readout pins east of it.
set clock_x    $middle_x
set foot_pitch [to_dbu $::env(TOP_PINS_FOOT_PITCH)]
set clock      [ports_matching $block $::env(TOP_PINS_CLOCK)]
place_spread $block $clock $foot_layer [expr {$clock_x - $foot_pitch / 2}] [expr {$clock_x + $foot_pitch / 2}] south

set south_west [ports_matching $block $::env(TOP_PINS_SOUTH_WEST)]
set south_east [ports_matching $block $::env(TOP_PINS_SOUTH_EAST)]
set gap        [expr {$channel_x / 2}]
place_spread $block $south_west $foot_layer \
  [expr {$clock_x - $gap - [llength $south_west] * $foot_pitch}] [expr {$clock_x - $gap}] south
place_spread $block $south_east $foot_layer \
  [expr {$clock_x + $gap}] [expr {$clock_x + $gap + [llength $south_east] * $foot_pitch}] south
puts [format "Pins: %d on the south edge, %s at x = %.3f um" \
  [expr {[llength $south_west] + [llength $south_east] + 1}] $clock [expr {double($clock_x) / $dbu}]]

# Every signal port must have found an edge
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 963 "Pins: no edge for [join $unplaced {, }]"
}
