# ----------------------------------------------------------------------
# top_scan_enable.tcl
# Buffer tree of the top's scan enable
# ----------------------------------------------------------------------

# scan_en reaches every scan cell, clock gate and reset synchronizer of
# the top and the eight partitions. It gets a tree by location, one
# level for each entry of SCAN_ENABLE_LEVELS (cell, square side in um,
# most loads): a buffer for each group of the level below in a square,
# and a root by the pin, so every load is the same number of buffers
# from the pin. The whole tree is kept from the repairs, which had cut
# its upper nets into chains.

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

# One buffer for each group, at the group's centre, driving its members.
# Inverters drive nets of the inverted enable.
proc buffer_groups {master groups level {kind buffer}} {
  set block [ord::get_db_block]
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
    set buffer [odb::dbInst_create $block $master "scan_en_${kind}_${level}_$index"]
    set net [odb::dbNet_create $block [expr {$kind eq "buffer" ? "scan_en_${level}_$index" : "scan_en_n_$index"}]]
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

# Loads of the enable, and of its inverse for the reset flip-flops'
# multiplexers. The single inverter of the inverse goes, and the leaves
# of those loads are inverters in its place.
set port_net [[$block findBTerm scan_en] getNet]
set inverter [$block findInst scan_en_inverter]
set inverted {}
if {$inverter ne "NULL" && $inverter ne ""} {
  set inverse_net [[$inverter findITerm Y] getNet]
  foreach iterm [$inverse_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend inverted [list {*}[location_of $iterm] $iterm]
    $iterm disconnect
  }
  odb::dbInst_destroy $inverter
  odb::dbNet_destroy $inverse_net
}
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
  set drivers [buffer_groups [$db findMaster $cell] \
    [square_groups $drivers [expr {round($side * $dbu)}] $most] $level]
  if {!$level && [llength $inverted]} {
    lappend drivers {*}[buffer_groups [$db findMaster $::env(SCAN_ENABLE_LEAF_INVERTER)] \
      [square_groups $inverted [expr {round($side * $dbu)}] $most] $level inverter]
  }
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

set buffers [lmap inst [$block getInsts] { expr {[regexp {^scan_en_(buffer|inverter)_} [$inst getName]] || [$inst getName] eq "scan_en_root_buffer" ? [$inst getName] : [continue]} }]
set_dont_touch $buffers
set_dont_touch [lmap name $buffers { [[[$block findInst $name] findITerm Y] getNet] getName }]
puts "Scan: scan_en tree of [llength $loads] loads and [llength $inverted] inverted ones, buffers by level from the leaves [join $made {, }], [expr {[llength $made] + 1}] from the pin to every load"
