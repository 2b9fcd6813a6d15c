# ----------------------------------------------------------------------
# plan.tcl
# Top outline and partition places from the partition size
# ----------------------------------------------------------------------

# Sourced by the floorplan hooks, which all need the same numbers. All
# lengths are in database units.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL" && $site ne ""} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc to_dbu {microns} {
  upvar 1 dbu dbu
  return [expr {round($microns * $dbu)}]
}

# ======================================================================
# Partitions
# ======================================================================

# The partitions in name order: u_dec r stands in row r of the west
# column and u_dec r+4 in row r of the east column.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] { lindex $entry 1 }]
set rows $::env(TOP_ROWS)
if {[llength $partitions] != 2 * $rows} {
  utl::error FLW 951 "Plan: [llength $partitions] instances of $::env(PARTITION_MASTER), [expr {2 * $rows}] planned"
}

set master       [[lindex $partitions 0] getMaster]
set part_width   [$master getWidth]
set part_height  [$master getHeight]

# ======================================================================
# Pitches
# ======================================================================

# Partitions stand on the row and site grid of the core. The channels
# are rounded down to that grid, so none is wider than planned.
set channel       [to_dbu $::env(TOP_CHANNEL)]
set core_space    [to_dbu $::env(TOP_CORE_SPACE)]
set row_pitch     [expr {(($part_height + $channel) / $row_height) * $row_height}]
set column_pitch  [expr {(($part_width + $channel) / $site_width) * $site_width}]
set channel_y     [expr {$row_pitch - $part_height}]
set channel_x     [expr {$column_pitch - $part_width}]

# ======================================================================
# Outline
# ======================================================================

# The height follows from the rows and the north and south margins, and
# the width is exactly 1.4 times the height. The east strip keeps its
# planned width and the west strip takes what is left. Where that is
# less than the west strip needs, the margins grow by a row at a time.
set strip_east   [to_dbu $::env(TOP_STRIP_EAST)]
set strip_west   [to_dbu $::env(TOP_STRIP_WEST)]
set margin_rows  [expr {round(([to_dbu $::env(TOP_MARGIN)] - $core_space) / double($row_height))}]

while 1 {
  set south_margin [expr {$core_space + $margin_rows * $row_height}]
  set die_height   [expr {2 * $south_margin + ($rows - 1) * $row_pitch + $part_height}]
  set die_height   [expr {(($die_height + 9) / 10) * 10}]
  set die_width    [expr {$die_height * 7 / 5}]

  set west_x [expr {$die_width - $strip_east - $column_pitch - $part_width - $core_space}]
  set west_x [expr {$core_space + ($west_x / $site_width) * $site_width}]
  if {$west_x >= $strip_west} break
  incr margin_rows
}

set core_box [list $core_space $core_space \
  [expr {$core_space + (($die_width - 2 * $core_space) / $site_width) * $site_width}] \
  [expr {$core_space + (($die_height - 2 * $core_space) / $row_height) * $row_height}]]

# ======================================================================
# Places
# ======================================================================

# Lower left corner of each partition, and the lane span of each row:
# the row with half of the channel on either side of it.
set places {}
set lanes  {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$south_margin + $row * $row_pitch}]
  lappend places [lindex $partitions $row] [list $west_x $y]
  lappend places [lindex $partitions [expr {$row + $rows}]] [list [expr {$west_x + $column_pitch}] $y]
  lappend lanes [list [expr {$y - $channel_y / 2}] [expr {$y + $part_height + $channel_y / 2}]]
}
set east_x [expr {$west_x + $column_pitch + $part_width}]

# Middle of the vertical channel, where the clock enters
set middle_x [expr {$west_x + $part_width + $channel_x / 2}]

set north_margin [expr {$die_height - $south_margin - ($rows - 1) * $row_pitch - $part_height}]
puts [format "Plan: die %.3f x %.3f um, partitions %.3f x %.3f um" \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
  [expr {double($part_width) / $dbu}] [expr {double($part_height) / $dbu}]]
puts [format "Plan: channels %.3f um across rows, %.3f um between columns" \
  [expr {double($channel_y) / $dbu}] [expr {double($channel_x) / $dbu}]]
puts [format "Plan: margins %.3f um south and %.3f um north, strips %.3f um west and %.3f um east" \
  [expr {double($south_margin) / $dbu}] [expr {double($north_margin) / $dbu}] \
  [expr {double($west_x) / $dbu}] [expr {double($die_width - $east_x) / $dbu}]]
