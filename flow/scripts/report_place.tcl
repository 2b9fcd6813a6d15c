# ----------------------------------------------------------------------
# report_place.tcl
# Placed timing at the slow corner, and a congestion estimate
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out

proc to_file {file script} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$failed} { error $message }
}

# Constraints: every endpoint timed
with_output_to_variable setup_text { check_setup -verbose }
set check [open $out/check_setup.txt w]
puts -nonewline $check $setup_text
close $check
set unconstrained [regexp -all -line {^Warning: There (is|are) \d+ unconstrained endpoints?} $setup_text]

# ======================================================================
# Setup at the slow corner
# ======================================================================

to_file $out/place_timing.txt {
  puts "Placed timing, slow corner, parasitics from placement"
  report_units
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1
}

# Worst paths, one a line: slack, logic cells between the launching
# register or port and the end, start and end
proc path_lines {ends} {
  set lines {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set launch [expr {[get_property $start is_port] ? "" : [get_full_name [get_property $start instance]]}]
    set depth 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      if {[get_full_name [get_property $pin instance]] eq $launch} continue
      incr depth
    }
    lappend lines [format "%8.1f %5d  %s -> %s" [get_property $end slack] $depth \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return $lines
}

set worst [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
to_file $out/place_paths.txt {
  puts "   slack cells  start -> end (slow corner, ps)"
  puts [join [path_lines $worst] \n]
}

# The LRP search's own worst paths
set lrp_pins {}
foreach pin [all_registers -data_pins] {
  if {[string match $::env(REPORT_UNIT_LRP) [get_full_name $pin]]} {
    lappend lrp_pins $pin
  }
}
to_file $out/place_lrp.txt {
  puts "LRP search: [llength $lrp_pins] register inputs"
  set lrp [find_timing_paths -path_delay max -corner slow -to $lrp_pins -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  puts [join [path_lines $lrp] \n]
  report_checks -path_delay max -corner slow -to $lrp_pins -fields {fanout cap slew} -digits 1
}

# Worst slack by unit: the first two levels of the endpoint's instance
set by_unit {}
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1]
foreach end $ends {
  set pin  [get_property $end endpoint]
  set path [lrange [split [get_full_name [get_property $pin instance]] .] 0 end-1]
  set unit [expr {[llength $path] ? [join [lrange $path 0 1] .] : "(top)"}]
  if {[get_property $pin is_port]} { set unit "(ports)" }
  set slack [get_property $end slack]
  if {[dict exists $by_unit $unit]} {
    lassign [dict get $by_unit $unit] worst count
    dict set by_unit $unit [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set by_unit $unit [list $slack 1]
  }
}
to_file $out/place_units.txt {
  puts "   slack  ends  unit (worst setup slack by unit, slow corner, ps)"
  foreach {unit entry} [lsort -stride 2 -real -index {1 0} $by_unit] {
    puts [format "%8.1f %5d  %s" {*}$entry $unit]
  }
}

# ======================================================================
# Cells and congestion
# ======================================================================

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  regexp {_([A-Z]+)$} [$master getName] -> vt
  dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
to_file $out/place_cells.txt {
  report_design_area
  puts "Standard cells, taps aside: $cells"
  dict for {vt count} $counts {
    puts [format "  %-4s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  report_logic_depth_histogram
}

source $::env(FASTROUTE_TCL)
to_file $out/place_congestion.txt {
  global_route -allow_congestion -congestion_report_file $out/place_congestion.rpt
}

# Supplies: every cell and macro pin on a connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "Unconnected supply pins: $unconnected"

# Macros: placed, inside the core, clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
}
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$macro isPlaced] || !$inside} {
    incr illegal
    puts "Illegal macro [$macro getName]: placed [$macro isPlaced], inside the core $inside"
  }
  foreach other $macros {
    if {[$other getName] <= [$macro getName]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      incr illegal
      puts "Illegal macro [$macro getName]: overlaps [$other getName]"
    }
  }
}
puts "Macros: [llength $macros], illegal: $illegal"
check_placement -verbose

# Constraints: every object that the SDC names exists. Read last, since
# a second read of the constraints would change the timing above.
with_output_to_variable sdc_text { read_sdc $::env(SDC_FILE) }
set unmatched [regexp -all -nocase -line {not found|matches nothing|no such} $sdc_text]
puts "Constraints that match nothing: $unmatched"
if {$unmatched} {
  puts $sdc_text
}

puts "Unconstrained endpoints: $unconstrained"
if {$unconstrained} {
  utl::error FLW 941 "$unconstrained endpoints are unconstrained, see $out/check_setup.txt"
}
if {$unconnected} {
  utl::error FLW 942 "$unconnected supply pins are not on a supply net"
}
if {$illegal} {
  utl::error FLW 943 "$illegal macro placements are illegal"
}
if {$unmatched} {
  utl::error FLW 944 "$unmatched constraints match nothing in $::env(SDC_FILE)"
}
