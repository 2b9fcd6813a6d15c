# ----------------------------------------------------------------------
# top_clock_trunk.tcl
# clk_core trunk and row branches of the top
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set buffer [[ord::get_db] findMaster $::env(TOP_CLOCK_TRUNK_BUFFER)]
set port   $::env(TOP_CLOCK_PORT)

# ======================================================================
# Rows and channels
# ======================================================================

# The partitions by row from south to north, west column first
set by_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] $inst]
}
set rows {}
foreach bottom [lsort -integer [dict keys $by_row]] {
  set pair [lmap entry [lsort -integer -index 0 [dict get $by_row $bottom]] { lindex $entry 1 }]
  if {[llength $pair] != 2} {
    utl::error FLW 931 "Clock: [llength $pair] partitions in the row at y = [expr {double($bottom) / $dbu}] um, 2 planned"
  }
  lappend rows $pair
}
set row_count [llength $rows]
set half      [expr {$row_count / 2}]

set west_box [[lindex $rows 0 0] getBBox]
set east_box [[lindex $rows 0 1] getBBox]
set trunk_x  [expr {([$west_box xMax] + [$east_box xMin]) / 2}]

# A row's branch runs along the middle of the channel below the row, or
# of the south margin for row 0. Lanes meet on the same lines.
set branch_y {}
set below [$core yMin]
foreach pair $rows {
  set box [[lindex $pair 0] getBBox]
  lappend branch_y [expr {($below + [$box yMin]) / 2}]
  set below [$box yMax]
}

proc lane_of {y branch_y} {
  set lane 0
  for {set row 1} {$row < [llength $branch_y]} {incr row} {
    if {$y >= [lindex $branch_y $row]} { set lane $row }
  }
  return $lane
}

# ======================================================================
# Sinks by lane
# ======================================================================

# The row's two partition clock pins, and the registers and clock gates
# of the lane's strips and channels. The south margin belongs to lane 0.
set clock_net [[$block findBTerm $port] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set y [$box yMax]
  } else {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict lappend sinks [lane_of $y $branch_y] $iterm
}

# ======================================================================
# Trunk
# ======================================================================

# One trunk buffer at x y, driven from the net given; returns its output
# net
proc trunk_buffer {name x y input} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::env(TOP_CLOCK_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $buffer clock_trunk_$name]
  set net  [odb::dbNet_create $block clock_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { $iterm disconnect }
}

# The root stands in the core above the pin. The trunk splits twice up
# the vertical channel, so that every row's branch is the same number of
# buffers and about the same length of wire from the root.
set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
set root    [trunk_buffer root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[$core yMin] + [$buffer getHeight]}] $clock_net]
set middle  [trunk_buffer middle $trunk_x \
  [expr {([lindex $branch_y [expr {$half - 1}]] + [lindex $branch_y $half]) / 2}] $root]
set low     [trunk_buffer low $trunk_x \
  [expr {([lindex $branch_y 0] + [lindex $branch_y [expr {$half - 1}]]) / 2}] $middle]
set high    [trunk_buffer high $trunk_x \
  [expr {([lindex $branch_y $half] + [lindex $branch_y end]) / 2}] $middle]

# One branch buffer for each row on the trunk, in the channel below the
# row, driving every sink of the lane
set branches {}
for {set row 0} {$row < $row_count} {incr row} {
  set feed   [expr {$row < $half ? $low : $high}]
  set branch [trunk_buffer branch_$row $trunk_x [lindex $branch_y $row] $feed]
  foreach iterm [dict get $sinks $row] {
    $iterm connect $branch
  }
  lappend branches $branch
}

set trunk_nets [list $clock_net]
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    set_dont_touch [$inst getName]
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}

# Trunk and branches at double spacing. At double width as well, the
# sign-off extraction found no parasitics on them.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [$net getName]
}

# ======================================================================
# Trees below the branches
# ======================================================================

# Nets of the clock gates on a set of nets
proc gated_nets {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        lappend found [[$gate findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# The tree builder keeps standing trees behind gates and counts their
# delay when it balances a tree above them, but given a list of nets it
# builds none behind a gate. The gated trees are therefore built first,
# together with the other clocks from their pins, and the branches then
# take the balanced trees that the flow builds from CTS_ARGS after this
# hook.
set other {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $port} continue
    set net [[$block findBTerm [get_full_name $source]] getNet]
    lappend other $net {*}[gated_nets [list $net]]
  }
}
set gated [gated_nets $branches]
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [lmap net [concat $gated $other] { $net getName }]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lmap net $branches { $net getName }]]]

puts [format "Clock: trunk of %d buffers from %s, %d row branches, %d gated trees built first" \
  [expr {[llength $trunk_nets] - 1}] $port [llength $branches] [llength $gated]]
dict for {lane members} $sinks {
  puts [format "Clock: lane %d, %d sinks on its branch" $lane [llength $members]]
}
