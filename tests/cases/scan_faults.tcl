# ----------------------------------------------------------------------
# scan_faults.tcl
# Partition netlist with scan faults for the shift check
# ----------------------------------------------------------------------

# Made from the built partition netlist. With CASE_FAULT=chains the
# 10th and 12th cells of chain 0 swap their scan inputs, which leaves
# the 10th and 11th in a loop off the chain, and the 20th cell of chain 2
# has its scan enable tied low, so that it takes its data input in shift.
# With CASE_FAULT=reset the 30th cell of chain 3 gates the clear of every
# reset flip-flop, as a synchronizer without the scan_en hold would.

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_verilog $::env(CASE_NETLIST)
link_design chase_dec

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan input of a chain cell, or nothing
proc scan_input {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
    return $inst
  }
  if {[string match *_scan_mux [$inst getName]] && [[$iterm getMTerm] getName] eq "A2"} {
    return [$::block findInst [string range [$inst getName] 0 end-9]]
  }
  return {}
}

# The chain cell that a net reaches through buffers
proc next_cell {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [next_cell [[$inst findITerm Y] getNet]]
    } else {
      set found [scan_input $iterm]
    }
    if {$found ne ""} { return $found }
  }
  return {}
}

proc cell_at {chain place} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 1} {$step <= $place} {incr step} {
    set cell [next_cell $net]
    set net [[$cell findITerm QN] getNet]
  }
  return $cell
}

# The pin that takes a cell's scan input
proc scan_pin {cell} {
  set si [$cell findITerm SI]
  if {$si ne "NULL"} { return $si }
  return [[$::block findInst [$cell getName]_scan_mux] findITerm A2]
}

switch $::env(CASE_FAULT) {
  chains {
    set first  [scan_pin [cell_at 0 10]]
    set second [scan_pin [cell_at 0 12]]
    set first_net  [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "Case: scan inputs of chain 0 cells 10 and 12 swapped"

    set cell [cell_at 2 20]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] case_scan_enable_tie]
    set low [odb::dbNet_create $block case_scan_enable_low]
    [$tie findITerm L] connect $low
    [$cell findITerm SE] disconnect
    [$cell findITerm SE] connect $low
    puts "Case: scan enable of [$cell getName] tied low"
  }
  reset {
    set cell [cell_at 3 30]
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] case_reset_gate]
    set gated [odb::dbNet_create $block case_gated_reset]
    [$gate findITerm B] connect [[$cell findITerm QN] getNet]
    [$gate findITerm Y] connect $gated
    set count 0
    foreach inst [$block getInsts] {
      if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
      set clear [$inst findITerm RESETN]
      if {!$count} { [$gate findITerm A] connect [$clear getNet] }
      $clear disconnect
      $clear connect $gated
      incr count
    }
    puts "Case: [$cell getName] gates the clear of $count reset flip-flops"
  }
  default {
    error "unknown fault $::env(CASE_FAULT)"
  }
}

write_verilog $::env(CASE_OUT)
