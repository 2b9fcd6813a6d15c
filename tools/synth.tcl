# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of one level on ASAP7
# ----------------------------------------------------------------------

set top      $::env(DESIGN_NAME)
set out_dir  $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# Libraries, the SRAM last because the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC)

# Cells
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as written, so that sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# Clock gates stay, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# Reports
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv

# Cells by Vt, for the SLVT share
set counts {}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set vt_file [open $out_dir/vt.txt w]
foreach vt {L R SL} {
  set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  puts $vt_file [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $vt_file

write_netlist $out_dir/$top.v
