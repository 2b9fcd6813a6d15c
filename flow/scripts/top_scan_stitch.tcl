# ----------------------------------------------------------------------
# top_scan_stitch.tcl
# Top scan chains stitched by lane and location
# ----------------------------------------------------------------------

# Chains 0 to 7 run in clk_core from scan_in[k] through the four chains
# of u_dec k, which the netlist already joins, and on from its last
# scan_out through a group of top flip-flops to scan_out[k]. The top's
# flip-flops follow the partition so that every partition input stays
# as the RTL drives it, and only the scan outputs are rewired. Chain 8
# runs in clk_pm from scan_in[8] through every clk_pm flip-flop to
# scan_out[8]. QN drives the next scan input, so the chains invert at
# every stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Rows of partitions from their places. A lane starts halfway up the
# channel below its row.
set row_tops    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set row_tops [$box yMin] [$box yMax]
}
set bottoms [lsort -integer [dict keys $row_tops]]
set rows    [llength $bottoms]
set lane_starts [list 0]
for {set row 1} {$row < $rows} {incr row} {
  set below [dict get $row_tops [lindex $bottoms [expr {$row - 1}]]]
  lappend lane_starts [expr {($below + [lindex $bottoms $row]) / 2}]
}

# ======================================================================
# Flip-flops by clock
# ======================================================================

# The port that clocks a net, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set flops {}
set clock_of_net {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set scan_input [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set mux [$block findInst "[$inst getName]_scan_mux"]
    if {$mux eq "NULL" || $mux eq ""} {
      utl::error FLW 941 "Scan: [$inst getName] has no scan multiplexer"
    }
    set scan_input [$mux findITerm A2]
  } else {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $clock_of_net $key]} {
    dict set clock_of_net $key [clock_port $clock_net]
  }
  set clock [dict get $clock_of_net $key]
  if {$clock ni {clk_core clk_pm}} {
    utl::error FLW 942 "Scan: [$inst getName] is clocked by '$clock', neither clk_core nor clk_pm"
  }

  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [$inst getName] $x $y $scan_input $output]
}

# ======================================================================
# Groups
# ======================================================================

# A clk_core flip-flop belongs to the lane whose row and half channels
# hold it, the south margin to lane 0 and the north margin to lane 3.
# Within a lane the western half by x goes to chain k, behind u_dec k,
# and the eastern half to chain k+4, behind u_dec k+4.
set by_lane {}
foreach flop [dict get $flops clk_core] {
  set y [lindex $flop 2]
  set lane 0
  for {set row 1} {$row < $rows} {incr row} {
    if {$y >= [lindex $lane_starts $row]} { set lane $row }
  }
  dict lappend by_lane $lane $flop
}

set groups {}
for {set lane 0} {$lane < $rows} {incr lane} {
  set members [lsort -integer -index 1 [dict get $by_lane $lane]]
  set half [expr {([llength $members] + 1) / 2}]
  dict set groups $lane [lrange $members 0 [expr {$half - 1}]]
  dict set groups [expr {$lane + $rows}] [lrange $members $half end]
}
dict set groups 8 [dict get $flops clk_pm]

# Serpentine order in bands of 5.4 um, south to north, so that a lane's
# top part starts at the south edge of its row, by the partition's scan
# pins. A synchronizer's first stage is then moved right ahead of its second,
# so that it never ends a chain and its output meets only that stage.
proc chain_order {members dbu} {
  set band [expr {round(5.4 * $dbu)}]
  set keyed {}
  foreach flop $members {
    lassign $flop name x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? $x : -$x}] $flop]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  foreach flop $order {
    set name [lindex $flop 0]
    if {![regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix]} continue
    set first [lsearch -exact -index 0 $order $name]
    set order [lreplace $order $first $first]
    set second -1
    foreach other $order {
      incr second
      if {[string first "$prefix.stage2" [lindex $other 0]] == 0} break
    }
    if {[string first "$prefix.stage2" [lindex $order $second 0]] != 0} {
      utl::error FLW 943 "Scan: no second stage found for $name"
    }
    set order [linsert $order $second $flop]
  }
  return $order
}

# ======================================================================
# Stitching
# ======================================================================

set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]

proc place_by {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set removed 0
dict for {chain members} $groups {
  set order [chain_order $members $dbu]

  # Head: the partition's last scan output, which drove scan_out[k], or
  # scan_in[8]. The driver moves to a net of its own, so that the port
  # keeps its net and name.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$chain < 2 * $rows} {
    set port_net [$port getNet]
    set net [odb::dbNet_create $block "scan_chain_${chain}_head"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    set head "u_dec$chain"
  } else {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      [$block findBTerm "scan_in\[$chain\]"] connect $net
    }
    set head "scan_in\[$chain\]"

    # The tie cell that held scan_out[8] goes, where it drove nothing else
    set port_net [$port getNet]
    set ties [lmap iterm [$port_net getITerms] {
      expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength [$port_net getITerms]] == [llength $ties]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
        incr removed
      }
    } else {
      set tie_net [odb::dbNet_create $block "scan_chain_${chain}_tie"]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
  }

  foreach flop $order {
    lassign $flop name x y scan_input output
    $scan_input connect $net
    set net [$output getNet]
  }

  # Tail: the last QN through a buffer to the port
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [lrange [lindex $order end] 1 2] x y
  place_by $buffer $x $y
  puts [format "Scan: chain %d holds %d top flip-flops behind %s, from %s to %s" $chain [llength $order] \
    $head [lindex $order 0 0] [lindex $order end 0]]
}
puts "Scan: $removed tie cells of the scan outputs removed"
