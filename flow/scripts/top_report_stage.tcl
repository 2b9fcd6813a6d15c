# ----------------------------------------------------------------------
# top_report_stage.tcl
# Timing, clock tree and cells of a saved top stage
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

set out  $::env(REPORT_DIR)
set name $::env(REPORT_NAME)
file mkdir $out

proc to_file {file script} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$failed} { error $message }
}

# ======================================================================
# Timing
# ======================================================================

set partition_clocks [get_pins -of_objects [get_cells -filter "is_hierarchical == false && ref_name == chase_dec" *] -filter "name == clk_core"]

to_file $out/${name}_timing.txt {
  puts "Timing of $::env(REPORT_STAGE), wires by $::env(REPORT_WIRES)"
  foreach corner {slow fast} {
    puts "\n==== $corner: setup"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    puts "\n==== $corner: hold"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    puts "\n==== $corner: clock"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
    puts "\n==== $corner: partition clock pins"
    foreach pin $partition_clocks {
      puts [get_full_name $pin]
      report_arrival -scene $corner -digits 1 $pin
    }
  }
  puts "\n==== worst paths"
  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
}

# ======================================================================
# Summary
# ======================================================================

to_file $out/${name}_summary.txt {
  puts "Top $::env(REPORT_STAGE), wires by $::env(REPORT_WIRES)"
  foreach corner {slow fast} {
    foreach kind {max min} {
      # One path for each group, the worst of them counts
      set slacks [lmap path [find_timing_paths -path_delay $kind -scenes $corner] { get_property $path slack }]
      set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      puts [format "  %-5s %-5s worst slack %8s ps" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts partition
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
