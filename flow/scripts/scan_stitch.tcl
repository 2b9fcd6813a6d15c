# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------

# Chain k runs from scan_in[k] to scan_out[k] through the flip-flops of
# the k-th vertical band of the core. A flip-flop's scan input is the SI
# pin of its SDFH, or the A2 pin of the multiplexer that the scan step
# put ahead of a reset flip-flop. Each QN drives the next scan input, so
# the chains invert.

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Flip-flops with their scan inputs and outputs
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set scan_input [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set mux [$block findInst "[$inst getName]_scan_mux"]
    if {$mux eq "NULL" || $mux eq ""} {
      utl::error FLW 931 "Scan: [$inst getName] has no scan multiplexer"
    }
    set scan_input [$mux findITerm A2]
  } else {
    continue
  }
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $net
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $scan_input $output]
}

# The single buffer that an input port drives, if it has one
proc port_buffer {block bterm} {
  set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[lindex $loads 0] getInst]
  }
  return {}
}

# The scan ports get buffers like the other ports, of the same cell
set buffer_master {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [set buffer [port_buffer $block $bterm]] ne ""} {
    set buffer_master [$buffer getMaster]
    break
  }
}
if {$buffer_master eq ""} {
  utl::error FLW 932 "Scan: no port buffer found to copy"
}

proc new_buffer {block master name bterm} {
  set inst [odb::dbInst_create $block $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Bands of equal count by x. A chain climbs its band in rows 5.4 um
# tall, turning at the end of each row.
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
set row_pitch [expr {round(5.4 * $dbu)}]
set removed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach flop $members {
    lassign $flop x y
    set row [expr {$y / $row_pitch}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along {*}$flop]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # scan_in[k] through its buffer to the first flip-flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $block $port]
  if {$buffer eq ""} {
    set buffer [new_buffer $block $buffer_master "scan_in_${chain}_buffer" $port]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  }
  set net [[$buffer findITerm Y] getNet]
  foreach flop $order {
    lassign $flop row along x y scan_input output
    $scan_input connect $net
    set net [$output getNet]
  }

  # The last QN through a buffer to scan_out[k], in place of the tie
  # cell that drove it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old  [$port getNet]
  if {[llength [$old getBTerms]] > 1} {
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $port connect $port_net
  } else {
    set port_net $old
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      incr removed
    } elseif {[string match TIE* [[$inst getMaster] getName]] && $old eq $port_net} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set buffer [new_buffer $block $buffer_master "scan_out_${chain}_buffer" $port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts "Scan: chain $chain holds [llength $order] flip-flops"
}
puts "Scan: $removed tie cells of the scan outputs removed"

# The new port buffers join the supply nets
global_connect
