# ----------------------------------------------------------------------
# report_stage.tcl
# Timing, clock tree and cells of a saved stage
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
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
