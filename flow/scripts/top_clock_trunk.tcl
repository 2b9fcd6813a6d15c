# ----------------------------------------------------------------------
# top_clock_trunk.tcl
# Partition clock trunk and the register tree's delay
# ----------------------------------------------------------------------

# Sourced inside a procedure, so what the procedures below share is
# global by name
set ::block      [ord::get_db_block]
set ::dbu        [$::block getDbUnitsPerMicron]
set ::clock_cell [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set block $::block

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Mid of early and late clock arrival at a pin, rising edge, one corner
proc clock_arrival {pin corner} {
  set text [captured report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 971 "Clock: no clk_core arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

# ======================================================================
# Sinks by query
# ======================================================================

set port_net [[$block findBTerm clk_core] getNet]
set ::partitions [lsort -command {apply {{a b} {
  set pa [[$a findITerm clk_core] getBBox]; set pb [[$b findITerm clk_core] getBBox]
  expr {[$pa yMin] != [$pb yMin] ? [$pa yMin] - [$pb yMin] : [$pa xMin] - [$pb xMin]}
}}} [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER) ? $inst : [continue]} }]]
set partitions $::partitions

# Registers and clock gates of the top below the tree, by region
set regions {west 0 east 0 south 0}
set gates 0
set west_edge [um [[[lindex $partitions 0] getBBox] xMin]]
set east_edge [um [[[lindex $partitions end] getBBox] xMax]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  if {[string match ICG* [$master getName]]} { incr gates; continue }
  set box [$inst getBBox]
  set x [um [$box xMin]]
  if {$x < $west_edge} {
    dict incr regions west
  } elseif {$x > $east_edge} {
    dict incr regions east
  } else {
    dict incr regions south
  }
}
puts "Clock: registers by region [join [lmap {key value} $regions {list $key $value}] {, }], $gates clock gates of both clocks"

# ======================================================================
# Partition trunk
# ======================================================================

# The trunk rises in the vertical channel from a root above the pin and
# halves twice as an H in y. Each row's buffer stands in the channel
# below its row and drives both partitions' pins, 91 um west and east.
# Every partition pin is thus four buffers and nearly the same length
# of wire from the root.
set rows {}
foreach inst $partitions {
  set box [[$inst findITerm clk_core] getBBox]
  dict lappend rows [$box yMin] $inst
}
set row_keys [lsort -integer [dict keys $rows]]
if {[llength $row_keys] != 4} {
  utl::error FLW 972 "Clock: [llength $row_keys] partition rows, the trunk is drawn for 4"
}
set row_y [lmap key $row_keys { um $key }]
set row_pair [dict get $rows [lindex $row_keys 0]]
set channel_x [expr {([um [[[lindex $row_pair 0] getBBox] xMax]] + [um [[[lindex $row_pair 1] getBBox] xMin]]) / 2.0}]
set below $::env(TOP_TRUNK_BELOW_PIN)

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::clock_cell $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

set root  [trunk_buffer clk_core_trunk_root $channel_x $::env(TOP_TRUNK_ROOT_Y) $port_net]
set mid   [trunk_buffer clk_core_trunk_mid $channel_x [expr {([lindex $row_y 1] + [lindex $row_y 2]) / 2.0}] $root]
set lower [trunk_buffer clk_core_trunk_lower $channel_x [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2.0}] $mid]
set upper [trunk_buffer clk_core_trunk_upper $channel_x [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2.0}] $mid]
set trunk_nets [list $root $mid $lower $upper]
foreach row {0 1 2 3} feed [list $lower $lower $upper $upper] {
  set branch [trunk_buffer clk_core_trunk_row$row $channel_x [expr {[lindex $row_y $row] - $below}] $feed]
  lappend trunk_nets $branch
  foreach inst [dict get $rows [lindex $row_keys $row]] {
    [$inst findITerm clk_core] connect $branch
  }
}
puts "Clock: trunk of [llength $trunk_nets] buffers from x $channel_x um to [llength $partitions] partition pins"

# Trunk nets at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
detailed_placement

# ======================================================================
# Line-up of the two trees
# ======================================================================

# A partition's registers see the clock at its pin's arrival plus its
# insertion delay, the midpoint of the view's minimum and maximum clock
# tree paths. The top's registers must meet that on average, so the
# two are lined up at FF, where hold binds across the partitions' edges
# in both directions. Setup at SS has room for the gap that remains.
proc table_at {text kind slew} {
  set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)} $kind]
  if {![regexp $pattern $text -> values]} {
    utl::error FLW 973 "Clock: no $kind in the partition's view"
  }
  set values [split $values ,]
  set index {0 5 10 20 40 80 160}
  for {set i 0} {$i < [llength $index] - 1} {incr i} {
    if {$slew <= [lindex $index $i+1]} break
  }
  set x0 [lindex $index $i]; set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]; set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}
}

set corner $::env(TOP_TRUNK_CORNER)
set view [open $::env(PARTITION_VIEW_DIR)/$::env(PARTITION_MASTER)_$corner.lib]
set view_text [read $view]
close $view
set ::pin_text [string range $view_text [string first "pin(\"clk_core\")" $view_text] end]
if {![regexp {lu_table_template\(template_2\) \{\s*variable_1 : input_net_transition;\s*index_1\("0,5,10,20,40,80,160,[0-9.]+"\)} $view_text]} {
  utl::error FLW 974 "Clock: the partition view's insertion table is not on the index this script reads"
}

proc register_mean {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {$master eq $::env(PARTITION_MASTER) || [string match ICG* $master]} continue
    set text [captured report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  expr {$sum / $count}
}

proc partition_mean {corner} {
  set sum 0.0
  foreach inst $::partitions {
    set pin [get_pins [$inst getName]/clk_core]
    set slew [get_property $pin [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
    set insertion [expr {([table_at $::pin_text min_clock_tree_path $slew] + [table_at $::pin_text max_clock_tree_path $slew]) / 2.0}]
    set sum [expr {$sum + [clock_arrival $pin $corner] + $insertion}]
  }
  expr {$sum / [llength $::partitions]}
}

# The earlier side is delayed at its root by whole buffers: the register
# tree between the port and the tree's root, or the trunk ahead of its
# root buffer. The paths into the partitions are the tighter hold
# direction at FF, so the top's registers end at or up to one buffer
# after the partitions' registers, never before them.
estimate_parasitics -placement
set target [partition_mean $corner]
set mean   [register_mean $corner]
set side   [expr {$mean < $target ? "registers" : "partitions"}]
set step   $::env(TOP_TRUNK_DELAY_STEP)
set added  0
while {1} {
  set late [expr {$mean - $target}]
  puts [format "Clock: partitions' registers at %.1f ps, top registers at %.1f ps at %s, %d delay buffers on the %s" $target $mean $corner $added $side]
  if {$late >= 0 && ($side eq "registers" || $late < $step)} break
  if {$added >= $::env(TOP_TRUNK_DELAY_MOST)} {
    utl::error FLW 975 "Clock: $added delay buffers leave the top's registers [format %.1f $late] ps after the partitions'"
  }
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    set trunk_side [expr {$name eq "clk_core_trunk_root" || [string match clk_core_partitions_delay* $name]}]
    if {$trunk_side != ($side eq "partitions")} continue
    lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
  }
  set x [expr {$side eq "registers" ? $channel_x + 2.0 + 2.0 * $added : $channel_x - 2.0 - 2.0 * $added}]
  insert_buffer -load_pins $loads -buffer_cell $::env(TOP_TRUNK_BUFFER) \
    -buffer_name clk_core_${side}_delay$added -net_name clk_core_${side}_delay$added \
    -location [list $x $::env(TOP_TRUNK_ROOT_Y)]
  incr added
  detailed_placement
  estimate_parasitics -placement
  set before $late
  set target [partition_mean $corner]
  set mean   [register_mean $corner]
  set step   [expr {abs($mean - $target - $before)}]
}

foreach corner {slow fast} {
  set arrivals [lmap inst $partitions { clock_arrival [get_pins [$inst getName]/clk_core] $corner }]
  puts [format "Clock: partition pins at %s from %.1f to %.1f ps, top registers' mean %.1f ps" $corner \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [register_mean $corner]]
}
