# ----------------------------------------------------------------------
# report_stage.tcl
# Timing, clock tree and cells of a saved stage
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
# Extraction with the cut layers' resistance (via_resistance.tcl)
source [file join $::env(DESIGN_DIR) .. scripts via_resistance.tcl]
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]

# Wires as the stage knows them
switch $::env(REPORT_WIRES) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  }
  default {
    utl::error FLW 961 "Report: no wires called $::env(REPORT_WIRES)"
  }
}

set out $::env(REPORT_DIR)
set name $::env(REPORT_NAME)
file mkdir $out

proc to_file {file script} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$failed} { error $message }
}

set macros [get_cells -filter "ref_name == fakeregfile_64x64" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

# ======================================================================
# Timing
# ======================================================================

to_file $out/${name}_timing.txt {
  puts "Timing of $::env(REPORT_STAGE), wires by $::env(REPORT_WIRES)"
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    puts "\n==== $corner: setup"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    puts "\n==== $corner: hold"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    puts "\n==== $corner: hold at the SRAM inputs"
    report_checks -path_delay min -scenes $corner -to $macro_inputs -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
    puts "\n==== $corner: clock"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
  }
  puts "\n==== worst paths"
  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
}

# ======================================================================
# Clock tree
# ======================================================================

# Cells from the clock pin to each sink, and the nets at each level
proc clock_levels {block port} {
  set dbu    [$block getDbUnitsPerMicron]
  set queue  [list [list [[$block findBTerm $port] getNet] 0 ""]]
  set routes {}
  set levels {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level route
    set box   [$net getTermBBox]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr loads
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      regsub {_ASAP7_75t_.*} $master "" cell
      set output ""
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} { set output [$other getNet] }
      }
      if {[regexp {^(BUF|INV|ICG)} $master] && $output ne ""} {
        lappend queue [list $output [expr {$level + 1}] "$route $cell"]
      } else {
        set kind [expr {[[$inst getMaster] isBlock] ? "SRAM pins" : "registers"}]
        dict incr routes [format "%-10s %s" $kind [string trim $route]]
      }
    }
    dict lappend levels $level [list $loads [expr {double([$box dx] + [$box dy]) / $dbu}]]
  }
  puts "Sinks by the cells from the clock pin"
  dict for {route count} $routes {
    puts [format "  %6d  %s" $count $route]
  }
  puts "\nNets at each level: count, loads, wire (half perimeter, um), longest"
  dict for {level nets} $levels {
    set loads [tcl::mathop::+ {*}[lmap net $nets { lindex $net 0 }]]
    set wires [lmap net $nets { lindex $net 1 }]
    puts [format "  %2d  %4d  %5d  %7.1f  %6.1f" $level [llength $nets] $loads \
      [tcl::mathop::+ {*}$wires] [tcl::mathfunc::max {*}$wires]]
  }
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
to_file $out/${name}_clock.txt {
  foreach corner {slow fast} {
    puts [format "mean register clock arrival, %s: %.1f" $corner [mean_clock_arrival clk_core $corner]]
  }
  puts ""
  clock_levels [ord::get_db_block] clk_core
}

# ======================================================================
# Cells
# ======================================================================

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master -> kind]} {
    dict incr counts [string tolower $kind]
  } elseif {[string match HB* $master]} {
    dict incr counts "hold delay cell"
  } elseif {[string match BUF* $master]} {
    dict incr counts buffer
  } else {
    dict incr counts logic
  }
}
to_file $out/${name}_cells.txt {
  report_design_area
  dict for {kind count} $counts {
    puts [format "  %-16s %6d" $kind $count]
  }
}
puts "Report: [dict get $counts logic] logic cells, [expr {[dict exists $counts buffer] ? [dict get $counts buffer] : 0}] buffers"
