# ----------------------------------------------------------------------
# scan_reorder.tcl
# Scan chains ordered by clock branch once the clock tree stands
# ----------------------------------------------------------------------

# The chains are stitched by location after the first global placement,
# before any clock tree exists, so that neighbours in a chain often hang
# on different leaves of the tree or on different copies of a clock
# gate. Their clock paths then share little, and a shift path between
# them takes a hold cell for the skew and for the derates on the part of
# the two clock paths that is not shared. Here each run of flip-flops
# keeps its members and its first and last flip-flop, and is ordered
# again so that flip-flops on the same clock net follow each other: the
# groups by nearest neighbour from the first flip-flop, and each group
# by nearest neighbour within it. Only the scan inputs are reconnected;
# no cell moves, and buffers that served only a scan input are removed.
#
# A run is a series of flip-flops in which each QN drives the next scan
# input directly or through buffers. Runs start where a scan input is
# driven from a port, a partition pin or anything other than a
# flip-flop. A reset flip-flop's scan input is the A2 pin of its scan
# multiplexer.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc scan_input_of {block inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [$inst findITerm SI]
  }
  if {[string match DFFASRHQN* $master]} {
    set mux [$block findInst "[$inst getName]_scan_mux"]
    if {$mux ne "NULL" && $mux ne ""} {
      return [$mux findITerm A2]
    }
  }
  return ""
}

# Flip-flops with a scan input, by name
set flops {}
set owner {}
foreach inst [$block getInsts] {
  set scan_input [scan_input_of $block $inst]
  if {$scan_input eq ""} continue
  dict set flops [$inst getName] $inst
  dict set owner [[$scan_input getInst] getName]/[[$scan_input getMTerm] getName] $inst
}

# The flip-flop whose QN drives a net, through buffers
proc driving_flop {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFFASRHQN)} $master] && [[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Successor of each flip-flop along the chain, and the runs' first members
set next {}
set firsts {}
dict for {name inst} $flops {
  set net [[scan_input_of $block $inst] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "Scan: the scan input of $name is not connected"
  }
  set previous [driving_flop $net]
  if {$previous eq ""} {
    lappend firsts $inst
  } else {
    if {[dict exists $next [$previous getName]]} {
      utl::error FLW 962 "Scan: [$previous getName] drives two scan inputs"
    }
    dict set next [$previous getName] $inst
  }
}

proc clock_net {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  [$clock getNet] getName
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Nearest-neighbour walk through a list of instances from a given one
proc walk {from members} {
  set order {}
  set left $members
  set here $from
  while {[llength $left]} {
    set best 0
    set least 1e30
    set index 0
    foreach inst $left {
      set d [distance $here $inst]
      if {$d < $least} { set least $d; set best $index }
      incr index
    }
    set here [lindex $left $best]
    lappend order $here
    set left [lreplace $left $best $best]
  }
  return $order
}

proc wire_length {order} {
  set total 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    incr total [distance $a $b]
  }
  return $total
}

proc changes {order} {
  set count 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    if {[clock_net $a] ne [clock_net $b]} { incr count }
  }
  return $count
}

set total_before 0
set total_after  0
set wire_before  0
set wire_after   0
set removed      0
set run_index    0
set seen         0
foreach first $firsts {
  # The run as stitched
  set order [list $first]
  set inst $first
  while {[dict exists $next [$inst getName]]} {
    set inst [dict get $next [$inst getName]]
    lappend order $inst
    if {[llength $order] > [dict size $flops]} {
      utl::error FLW 963 "Scan: the run from [$first getName] loops"
    }
  }
  incr seen [llength $order]
  set before [changes $order]
  if {[llength $order] < 4} {
    incr total_before $before
    incr total_after $before
    incr run_index
    continue
  }

  # Groups by clock net; the first and last flip-flops stay in place
  set head [lindex $order 0]
  set tail [lindex $order end]
  set groups {}
  foreach inst [lrange $order 1 end-1] {
    dict lappend groups [clock_net $inst] $inst
  }
  set head_net [clock_net $head]
  set tail_net [clock_net $tail]
  set new [list $head]
  set here $head
  if {[dict exists $groups $head_net]} {
    set members [walk $here [dict get $groups $head_net]]
    lappend new {*}$members
    set here [lindex $members end]
    dict unset groups $head_net
  }
  set last_group {}
  if {[dict exists $groups $tail_net]} {
    set last_group [dict get $groups $tail_net]
    dict unset groups $tail_net
  }
  while {[dict size $groups]} {
    set best ""
    set least 1e30
    dict for {net members} $groups {
      foreach inst $members {
        set d [distance $here $inst]
        if {$d < $least} { set least $d; set best $net }
      }
    }
    set members [walk $here [dict get $groups $best]]
    lappend new {*}$members
    set here [lindex $members end]
    dict unset groups $best
  }
  if {[llength $last_group]} {
    # The tail's group ends at the tail: walk backwards from it
    set members [lreverse [walk $tail $last_group]]
    lappend new {*}$members
  }
  lappend new $tail
  if {[llength $new] != [llength $order]} {
    utl::error FLW 964 "Scan: run [$head getName] has [llength $order] flip-flops, reordered [llength $new]"
  }

  # Scan inputs onto their new predecessors' QN nets
  foreach previous [lrange $new 0 end-1] inst [lrange $new 1 end] {
    set scan_input [scan_input_of $block $inst]
    set target [[$previous findITerm QN] getNet]
    if {[$scan_input getNet] ne $target} {
      $scan_input disconnect
      $scan_input connect $target
    }
  }
  set after [changes $new]
  incr total_before $before
  incr total_after $after
  incr wire_before [wire_length $order]
  incr wire_after  [wire_length $new]
  puts [format "Scan: run %d from %s, %d flip-flops, clock changes %d before and %d after" \
    $run_index [$head getName] [llength $new] $before $after]
  incr run_index
}
if {$seen != [dict size $flops]} {
  utl::error FLW 965 "Scan: the runs hold $seen of [dict size $flops] flip-flops"
}

# Buffers left without a load
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
puts [format "Scan: %d runs, %d flip-flops; clock changes between neighbours %d before and %d after; \
scan wire %.0f um before and %.0f um after (Manhattan, cell origins); %d buffers without a load removed" \
  $run_index $seen $total_before $total_after [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] $removed]
