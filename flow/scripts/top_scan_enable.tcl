# ----------------------------------------------------------------------
# top_scan_enable.tcl
# Buffer tree of the top's scan enable
# ----------------------------------------------------------------------

# scan_en reaches every scan cell, clock gate and reset synchronizer of
# the top and the eight partitions. Left to the design repair it became
# chains up to seventeen buffers deep, so it gets a tree by location, one
# level for each entry of SCAN_ENABLE_LEVELS (cell, square side in um,
# most loads): a buffer for each square of the level below, and a root
# by the pin. The two lower levels are kept from the repairs, which
# would take them apart again. The upper nets span up to the die, so
# the repairs may buffer and size them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc location_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads grouped by square, each square cut into groups of at most
# max_loads by y. Returns groups of {x y iterm}.
proc square_groups {loads side max_loads} {
  set squares {}
  foreach load $loads {
    lassign $load x y
    dict lappend squares "[expr {$x / $side}],[expr {$y / $side}]" $load
  }
  set groups {}
  dict for {key members} $squares {
    set members [lsort -integer -index 1 $members]
    set count [expr {int(ceil(double([llength $members]) / $max_loads))}]
    set size  [expr {int(ceil(double([llength $members]) / $count))}]
    for {set i 0} {$i < [llength $members]} {incr i $size} {
      lappend groups [lrange $members $i [expr {$i + $size - 1}]]
    }
  }
  return $groups
}

# One buffer for each group, at the group's centre, driving its members
proc buffer_groups {block master groups level} {
  set drivers {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach member $group {
      [lindex $member 2] connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $drivers
}

set port_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend loads [list {*}[location_of $iterm] $iterm]
  $iterm disconnect
}

set drivers $loads
set level 0
set made {}
foreach {cell side most} $::env(SCAN_ENABLE_LEVELS) {
  set drivers [buffer_groups $block [$db findMaster $cell] \
    [square_groups $drivers [expr {round($side * $dbu)}] $most] $level]
  lappend made [llength $drivers]
  incr level
}

# The root stands inside the core above the pin
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core    [$block getCoreArea]
set root    [odb::dbInst_create $block [$db findMaster $::env(SCAN_ENABLE_ROOT)] scan_en_root_buffer]
[$root findITerm A] connect $port_net
set root_net [odb::dbNet_create $block scan_en_root]
[$root findITerm Y] connect $root_net
foreach driver $drivers {
  [lindex $driver 2] connect $root_net
}
$root setLocation [expr {max([$pin_box xMin], [$core xMin])}] [$core yMin]
$root setPlacementStatus PLACED

set_dont_touch [get_nets {scan_en_0_* scan_en_1_*}]
set_dont_touch [get_cells {scan_en_buffer_0_* scan_en_buffer_1_*}]
puts "Scan: scan_en tree of [llength $loads] loads, buffers by level from the leaves [join $made {, }]"
