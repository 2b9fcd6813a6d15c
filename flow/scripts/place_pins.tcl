# ----------------------------------------------------------------------
# place_pins.tcl
# Pins on the die edges in the level's pin order
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Tracks of a layer across its preferred direction, within a span
proc tracks_within {block layer_name low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set all [$grid getGridY]
  } else {
    set all [$grid getGridX]
  }
  return [lmap coord $all { expr {$coord >= $low && $coord <= $high ? $coord : [continue]} }]
}

# Pin shape: the layer's width across, eight times that along
proc pin_size {layer_name dbu} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {8 * $width}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list $length $width]
  }
  return [list $width $length]
}

# Spreads names evenly over the tracks, lowest coordinate first
proc spread {names tracks} {
  set count [llength $names]
  set places {}
  if {$count == 0} { return $places }
  set step [expr {double([llength $tracks]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend places [lindex $names $i] [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
  }
  return $places
}

# Edge, group and order of every signal pin, from the level's pin order.
# Each pin must also fit the name patterns of its edge, so that an order
# file that has gone stale stops the floorplan.
if {[info exists ::env(PINS_ORDER_FILE)]} {
  source $::env(PINS_ORDER_FILE)
} else {
  source [file join $::env(DESIGN_DIR) pin_order.tcl]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] 0
  }
}
set groups {}
foreach {edge group name} $pin_order {
  if {"$edge $group" ni {{west side} {east side} {south clock} {south west} {south east}}} {
    utl::error FLW 902 "Pins: $name has no known edge and group ($edge $group)"
  }
  if {![dict exists $ports $name] || [dict get $ports $name]} {
    utl::error FLW 903 "Pins: $name of the pin order is no signal port, or is listed twice"
  }
  dict set ports $name 1
  set patterns $::env(PINS_[string toupper $edge])
  if {[lsearch -exact [lmap pattern $patterns { string match $pattern $name }] 1] < 0} {
    utl::error FLW 904 "Pins: $name on the $edge edge fits none of $patterns"
  }
  dict lappend groups "$edge $group" $name
}
set missing [dict keys [dict filter $ports value 0]]
if {[llength $missing]} {
  utl::error FLW 905 "Pins: no place in the pin order for [join $missing {, }]"
}

proc group_pins {groups key} {
  return [expr {[dict exists $groups $key] ? [dict get $groups $key] : {}}]
}

set side_layer $::env(PINS_LAYER_SIDE)
set foot_layer $::env(PINS_LAYER_FOOT)
set side_size  [pin_size $side_layer $dbu]
set foot_size  [pin_size $foot_layer $dbu]

# West and east edges, over the core's height
set side_tracks [tracks_within $block $side_layer [$core yMin] [$core yMax]]
set inset [expr {round([lindex $side_size 0] * $dbu / 2)}]
foreach {edge x} [list west [expr {[$die xMin] + $inset}] east [expr {[$die xMax] - $inset}]] {
  set names [group_pins $groups "$edge side"]
  foreach {name y} [spread $names $side_tracks] {
    place_pin -pin_name $name -layer $side_layer -pin_size $side_size -force_to_die_boundary \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "Pins: [llength $names] on the $edge edge"
}

# South edge, the clock at the middle and the rest to either side of it
set foot_tracks [tracks_within $block $foot_layer [$core xMin] [$core xMax]]
set middle [expr {[llength $foot_tracks] / 2}]
set clock  [group_pins $groups "south clock"]
if {$clock ne $::env(PINS_CLOCK)} {
  utl::error FLW 906 "Pins: the pin order puts '$clock' at the clock's place, not $::env(PINS_CLOCK)"
}
set foot_y [expr {double([$die yMin]) / $dbu + [lindex $foot_size 1] / 2}]
place_pin -pin_name $clock -layer $foot_layer -pin_size $foot_size -force_to_die_boundary \
  -location [list [expr {double([lindex $foot_tracks $middle]) / $dbu}] $foot_y]

set west_names [group_pins $groups "south west"]
set east_names [group_pins $groups "south east"]
set names [concat $west_names $east_names]
set gap   20
set span  [expr {4 * max([llength $west_names], [llength $east_names])}]
set left  [lrange $foot_tracks [expr {$middle - $gap - $span}] [expr {$middle - $gap - 1}]]
set right [lrange $foot_tracks [expr {$middle + $gap + 1}] [expr {$middle + $gap + $span}]]
foreach {name x} [concat [spread $west_names $left] [spread $east_names $right]] {
  place_pin -pin_name $name -layer $foot_layer -pin_size $foot_size -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] $foot_y]
}
puts "Pins: [expr {[llength $names] + 1}] on the south edge, $clock at x = [expr {double([lindex $foot_tracks $middle]) / $dbu}] um"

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
  utl::error FLW 901 "Pins: no edge for [join $unplaced {, }]"
}
