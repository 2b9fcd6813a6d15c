# ----------------------------------------------------------------------
# eco.tcl
# Kit update ECO on a frozen routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Extraction with the cut layers' resistance (via_resistance.tcl)
source [file join $::env(DESIGN_DIR) .. scripts via_resistance.tcl]
source [file join $::env(DESIGN_DIR) .. scripts delay_cells.tcl]
read_db $::env(ECO_FROZEN_DATABASE)
read_sdc $::env(ECO_FROZEN_SDC)
set_propagated_clock [all_clocks]

# Layer RC of the updated kit, for the wires that are not extracted yet
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# Barred cells stay out of every new or resized cell
set dont_use $::env(ECO_DONT_USE)
set_dont_use $dont_use

# Every Vt of every barred cell must be on the list
foreach barred $::env(ECO_BARRED) {
  foreach vt {L R SL} {
    set listed 0
    foreach pattern $dont_use {
      if {[string match $pattern ${barred}_ASAP7_75t_$vt]} { set listed 1 }
    }
    if {!$listed} {
      utl::error FLW 1011 "ECO: ${barred}_ASAP7_75t_$vt is missing from the don't-use list"
    }
  }
}
set barred_expression [expr {[llength $::env(ECO_BARRED)] ? "^([join $::env(ECO_BARRED) |])_ASAP7_75t_" : "^$"}]

# ======================================================================
# Procedures
# ======================================================================

proc to_file {file script} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$failed} { error $message }
}

# Every wire is extracted with the rules of the updated kit
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

proc barred_count {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $::barred_expression $master]} { dict incr counts $master }
  }
  return $counts
}

# Timing at SS and FF, the limits and the barred cells of one step
proc report_step {name} {
  set setup [sta::worst_slack -max -scene slow]
  set hold  [sta::worst_slack -min -scene fast]
  set setup_tns [sta::total_negative_slack -max]
  set hold_tns  [sta::total_negative_slack -min]
  to_file $::report_dir/${name}_timing.txt {
    puts "Timing after $name, wires extracted with $::env(RCX_RULES)"
    puts [format "setup at SS  %8.1f ps, TNS %8.1f ps" $setup $setup_tns]
    puts [format "hold at FF   %8.1f ps, TNS %8.1f ps" $hold $hold_tns]
    puts "\n==== slow: setup"
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    puts "\n==== fast: hold"
    report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    puts "\n==== limits"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
    puts "\n==== worst paths"
    report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
  }
  set line [format "ECO: %-12s setup at SS %7.1f ps, hold at FF %7.1f ps, barred cells %s" \
    $name $setup $hold [barred_count]]
  puts $line
  lappend ::summary $line
}

# Instances with their master, place and status, and nets with their
# pins, to find what a step changed
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# Only new and resized cells move: every other placed cell is locked
# while the legalizer runs, and released after it.
proc legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of every net whose pins changed or whose cells moved are
# removed, and the router takes them up again.
proc changed_nets {before_insts before_nets} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq \
          [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
  }
  dict for {name pins} [signal_nets] {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      dict set changed $name 1
    }
  }
  return [dict keys $changed]
}

# New cells by kind, and cells that kept their name but not their master
proc count_changes {before counts} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      switch -glob $master {
        BUF*    { dict incr counts "buffers added" }
        HB*     { dict incr counts "hold cells added" }
        default { dict incr counts "other cells added" }
      }
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      dict incr counts "cells resized"
    }
  }
  return $counts
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

proc route_changes {before_insts before_nets} {
  set nets [changed_nets $before_insts $before_nets]
  puts "ECO: [llength $nets] nets routed again"
  destroy_wires $nets
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/route_drc.rpt -verbose 1
}

set summary {}

# ======================================================================
# Frozen design under the updated kit
# ======================================================================

set started [clock seconds]
extract
report_step frozen

remove_fillers
global_route -start_incremental
set before_insts [snapshot]
set before_nets  [signal_nets]

# ======================================================================
# Barred cells
# ======================================================================

# XOR2xp5 and XNOR2xp5 take the x2 cell of the same Vt, which has the
# same pins and the same input capacitance. Only the cells that
# ECO_BARRED names are replaced: a closure ECO of the frozen design,
# which bars none, keeps them.
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(XOR2|XNOR2)xp5_(ASAP7_75t_\w+)$} $master -> function suffix]} continue
  if {"${function}xp5" ni $::env(ECO_BARRED)} continue
  set twin [$db findMaster ${function}x2_$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 1012 "ECO: no ${function}x2_$suffix for [$inst getName]"
  }
  $inst swapMaster $twin
  dict incr swapped $master
}

# MAJIxp5 has no allowed twin. Each becomes MAJx2 of the same Vt
# driving an inverter, which keeps its output net and its loads. The new
# net must not take the name of an instance: in the SPEF, NAME:Y of such
# a net reads as one of its own nodes, and the pin is left unannotated.
set majority 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^MAJIxp5_(ASAP7_75t_\w+)$} $master -> suffix]} continue
  if {"MAJIxp5" ni $::env(ECO_BARRED)} continue
  set gate_master     [$db findMaster MAJx2_$suffix]
  set inverter_master [$db findMaster INVx1_$suffix]
  if {$gate_master eq "NULL" || $inverter_master eq "NULL"} {
    utl::error FLW 1013 "ECO: no MAJx2_$suffix or INVx1_$suffix for [$inst getName]"
  }
  set inputs {}
  foreach pin {A B C} {
    dict set inputs $pin [[$inst findITerm $pin] getNet]
  }
  set output [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set gate     [odb::dbInst_create $block $gate_master     eco_majority_$majority]
  set inverter [odb::dbInst_create $block $inverter_master eco_majority_inverter_$majority]
  set middle   [odb::dbNet_create $block eco_majority_output_$majority]
  dict for {pin net} $inputs {
    [$gate findITerm $pin] connect $net
  }
  [$gate findITerm Y] connect $middle
  [$inverter findITerm A] connect $middle
  [$inverter findITerm Y] connect $output
  foreach cell [list $gate $inverter] {
    $cell setLocation $x $y
    $cell setOrient $orient
    $cell setPlacementStatus PLACED
  }
  dict incr swapped $master
  incr majority
}
global_connect

dict for {master count} $swapped {
  lappend summary [format "ECO: replaced %5d %s" $count $master]
}
puts [join [lrange $summary 1 end] "\n"]

legalize $before_insts
route_changes $before_insts $before_nets
extract
report_step swap

# ======================================================================
# Repair under the updated kit
# ======================================================================

# Rounds of repair on extracted wires, each legalized and routed again,
# until setup and hold meet their margins
set repairs {}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set repair_args  [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : {}}]
set last_setup -1e30
set last_hold  -1e30
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup [sta::worst_slack -max -scene slow]
  set hold  [sta::worst_slack -min -scene fast]
  if {$setup >= $setup_margin && $hold >= $hold_margin} break
  if {$setup < $last_setup + 0.5 && $hold < $last_hold + 0.5} {
    lappend summary "ECO: round [expr {$round - 1}] gained under 0.5 ps, repair ends"
    break
  }
  set last_setup $setup
  set last_hold  $hold
  global_route -start_incremental
  set before_insts [snapshot]
  set before_nets  [signal_nets]
  # Setup with buffers, then hold with the delay cells freed
  repair_timing -setup -setup_margin $setup_margin \
    -skip_cell_moves -skip_placing_again -skip_pin_swap
  with_delay_cells {
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
      -skip_cell_moves -skip_placing_again -skip_pin_swap {*}$repair_args
  }
  set repairs [count_changes $before_insts $repairs]
  legalize $before_insts
  route_changes $before_insts $before_nets
  extract
  report_step repair_$round
}

# ======================================================================
# Fill, supplies and result
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} {
  utl::error FLW 1014 "ECO: $unconnected supply pins left without a net"
}

dict for {kind count} $repairs {
  lappend summary [format "ECO: repair, %5d %s" $count $kind]
}
lappend summary "ECO: [expr {[clock seconds] - $started}] s"
set file [open $report_dir/eco_summary.txt w]
puts $file [join $summary "\n"]
close $file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
