# ----------------------------------------------------------------------
# strips.tcl
# Lane registers held to the strips beside their pins
# ----------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) plan.tcl]

lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [to_dbu $halo_x]
set halo_y [to_dbu $halo_y]

# Members of each region, by instance name. A pattern's first capture
# divided by the number after it gives the lane. The database keeps the
# bus brackets of a name escaped.
set members {
  west   {^u_input\.llr_q\\?\[(\d+)\\?\]}  512
  west   {^u_deal(\d+)\.}                  1
  east   {^u_merge(\d+)\.}                 1
  south  {^u_(config|counters|handshake|readout|core_reset|pm_reset|pm_core_reset)\.}  0
}

# ======================================================================
# Regions
# ======================================================================

# The placer treats every region as a fence: its members stay inside
# and all other cells outside.
proc make_region {block name boxes} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  return [odb::dbGroup_create $region $name]
}

set groups {}
for {set lane 0} {$lane < $rows} {incr lane} {
  lassign [lindex $lanes $lane] low high
  set low  [expr {max($low, $core_y0)}]
  set high [expr {min($high, $core_y1)}]
  dict set groups west$lane [make_region $block strip_west_$lane \
    [list [list $core_x0 $low [expr {$west_x - $halo_x}] $high]]]
  dict set groups east$lane [make_region $block strip_east_$lane \
    [list [list [expr {$east_x + $halo_x}] $low $core_x1 $high]]]
}

# The configuration, counters and readout take the middle of the south
# margin, by their pins. The rest of the margin is left to the wires of
# the lowest row.
set south_half [expr {[to_dbu $::env(TOP_SOUTH_REGION_WIDTH)] / 2}]
dict set groups south0 [make_region $block margin_south \
  [list [list [expr {$middle_x - $south_half}] $core_y0 [expr {$middle_x + $south_half}] [expr {$south_margin - $halo_y}]]]]

# ======================================================================
# Members
# ======================================================================

# Registers and clock gates by name
set group_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {side pattern divisor} $members {
    if {[regexp $pattern $name -> index]} {
      set lane [expr {$divisor ? $index / $divisor : 0}]
      dict set group_of $inst $side$lane
      break
    }
  }
}

# The unnamed logic between them. A multiplexer or inverter of a lane
# that stayed outside its fence would be placed beyond the strip, in the
# channel mouths. A cell joins the group
# that all its grouped neighbours belong to, over nets of a few pins
# only, so that selects and enables shared by the lanes stay free.
set neighbour_pins $::env(TOP_STRIP_NEIGHBOUR_PINS)
for {set round 0} {$round < $::env(TOP_STRIP_ROUNDS)} {incr round} {
  set joined {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $group_of $inst] || [$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} continue
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $neighbour_pins} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $group_of $neighbour]} {
          dict set found [dict get $group_of $neighbour] 1
        }
      }
    }
    if {[dict size $found] == 1} {
      dict set joined $inst [lindex [dict keys $found] 0]
    }
  }
  if {![dict size $joined]} break
  set group_of [dict merge $group_of $joined]
}

set counts {}
dict for {inst key} $group_of {
  [dict get $groups $key] addInst $inst
  dict incr counts $key
}

foreach key [lsort [dict keys $groups]] {
  if {![dict exists $counts $key]} {
    utl::error FLW 971 "Strips: no cell found for $key"
  }
  puts "Strips: [dict get $counts $key] cells in $key"
}
