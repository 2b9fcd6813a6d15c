# ----------------------------------------------------------------------
# place_pins.tcl
# Pins by port name on the die edges
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Ports whose names fit the patterns, buses in bit order
proc ports_matching {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base index
        if {$index eq ""} { set index -1 }
        lappend found [list $base $index $name]
        break
      }
    }
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }]
}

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

set side_layer $::env(PINS_LAYER_SIDE)
set foot_layer $::env(PINS_LAYER_FOOT)
set side_size  [pin_size $side_layer $dbu]
set foot_size  [pin_size $foot_layer $dbu]

# West and east edges, over the core's height
set side_tracks [tracks_within $block $side_layer [$core yMin] [$core yMax]]
set inset [expr {round([lindex $side_size 0] * $dbu / 2)}]
foreach {edge patterns x} [list west $::env(PINS_WEST) [expr {[$die xMin] + $inset}] east $::env(PINS_EAST) [expr {[$die xMax] - $inset}]] {
  set names [ports_matching $block $patterns]
  foreach {name y} [spread $names $side_tracks] {
    place_pin -pin_name $name -layer $side_layer -pin_size $side_size -force_to_die_boundary \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "Pins: [llength $names] on the $edge edge"
}

# South edge, the clock at the middle and the rest to either side of it
set foot_tracks [tracks_within $block $foot_layer [$core xMin] [$core xMax]]
set middle [expr {[llength $foot_tracks] / 2}]
set clock  $::env(PINS_CLOCK)
set foot_y [expr {double([$die yMin]) / $dbu + [lindex $foot_size 1] / 2}]
place_pin -pin_name $clock -layer $foot_layer -pin_size $foot_size -force_to_die_boundary \
  -location [list [expr {double([lindex $foot_tracks $middle]) / $dbu}] $foot_y]

set names [lsearch -all -inline -not -exact [ports_matching $block $::env(PINS_SOUTH)] $clock]
set half  [expr {([llength $names] + 1) / 2}]
set gap   20
set span  [expr {4 * $half}]
set left  [lrange $foot_tracks [expr {$middle - $gap - $span}] [expr {$middle - $gap - 1}]]
set right [lrange $foot_tracks [expr {$middle + $gap + 1}] [expr {$middle + $gap + $span}]]
foreach {name x} [concat [spread [lrange $names 0 [expr {$half - 1}]] $left] [spread [lrange $names $half end] $right]] {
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
