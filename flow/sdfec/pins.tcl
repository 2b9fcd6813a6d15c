# ----------------------------------------------------------------------
# pins.tcl
# Top pins by lane and edge in the pin order
# ----------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) plan.tcl]

set die [$block getDieArea]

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

# Edge, group and order of every signal pin, from the top's pin order.
# Each pin must also fit the name patterns of its group, so that an
# order file that has gone stale stops the floorplan.
source [file join $::env(DESIGN_DIR) pin_order.tcl]

set group_patterns [dict create \
  "south clock" $::env(TOP_PINS_CLOCK) \
  "south west"  $::env(TOP_PINS_SOUTH_WEST) \
  "south east"  $::env(TOP_PINS_SOUTH_EAST)]
foreach edge {west east} {
  dict set group_patterns "$edge middle" $::env(TOP_PINS_[string toupper $edge]_MIDDLE)
  for {set lane 0} {$lane < $rows} {incr lane} {
    dict set group_patterns "$edge lane$lane" $::env(TOP_PINS_[string toupper $edge]_LANES)
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] 0
  }
}
set groups {}
foreach {edge group name} $pin_order {
  if {![dict exists $group_patterns "$edge $group"]} {
    utl::error FLW 964 "Pins: $name has no known edge and group ($edge $group)"
  }
  if {![dict exists $ports $name] || [dict get $ports $name]} {
    utl::error FLW 965 "Pins: $name of the pin order is no signal port, or is listed twice"
  }
  dict set ports $name 1
  set patterns [dict get $group_patterns "$edge $group"]
  if {[lsearch -exact [lmap pattern $patterns { string match $pattern $name }] 1] < 0} {
    utl::error FLW 966 "Pins: $name in $edge $group fits none of $patterns"
  }
  dict lappend groups "$edge $group" $name
}
set missing [dict keys [dict filter $ports value 0]]
if {[llength $missing]} {
  utl::error FLW 967 "Pins: no place in the pin order for [join $missing {, }]"
}

proc group_pins {groups key} {
  return [expr {[dict exists $groups $key] ? [dict get $groups $key] : {}}]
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
  set controls [group_pins $groups "$edge middle"]
  set lane_pins 0
  for {set lane 0} {$lane < $rows} {incr lane} {
    lassign [lindex $lanes $lane] low high
    if {$lane == $rows / 2 - 1} { set high [expr {$middle - $control / 2}] }
    if {$lane == $rows / 2}     { set low  [expr {$middle + $control / 2}] }
    set names [group_pins $groups "$edge lane$lane"]
    place_spread $block $names $side_layer $low $high $edge
    incr lane_pins [llength $names]
  }
  place_spread $block $controls $side_layer [expr {$middle - $control / 2 + 1}] [expr {$middle + $control / 2 - 1}] $edge
  puts "Pins: $lane_pins lane pins and [llength $controls] controls on the $edge edge"
}

# ======================================================================
# South edge
# ======================================================================

# The clock pin stands at the south end of the vertical channel, the
# test and core reset pins west of it and the readout pins east of it.
set clock_x    $middle_x
set foot_pitch [to_dbu $::env(TOP_PINS_FOOT_PITCH)]
set clock      [group_pins $groups "south clock"]
if {[llength $clock] != 1} {
  utl::error FLW 968 "Pins: the pin order gives [llength $clock] clock pins, not one"
}
place_spread $block $clock $foot_layer [expr {$clock_x - $foot_pitch / 2}] [expr {$clock_x + $foot_pitch / 2}] south

set south_west [group_pins $groups "south west"]
set south_east [group_pins $groups "south east"]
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
