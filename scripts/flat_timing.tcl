# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of both levels against the partition views
# ----------------------------------------------------------------------

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set view   $::env(FLAT_VIEW)
set label  ${view}_${mode}_$corner

set failures 0
proc verdict {ok name value limit} {
  puts [format "%-4s  %-28s %-62s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit]
  if {!$ok} { incr ::failures }
}
proc finish {} {
  if {$::failures} {
    puts "Flat timing: $::failures failed"
    exit 1
  }
  exit 0
}

proc need {path what} {
  if {$path eq "" || ![file exists $path]} {
    verdict 0 ${::view}_${::mode}_$::corner "not built, no $what" [file tail $path]
    finish
  }
}

# ======================================================================
# Placement estimate for a dry run
# ======================================================================

# Writes one level's parasitics, estimated from its placed layout, and
# stops. Used only where the routed parasitics do not exist yet.
if {$view eq "estimate"} {
  need $::env(FLAT_DEF) "placed layout"
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_def $::env(FLAT_DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF_OUT)
  puts "Flat timing: placement estimate of [file tail $::env(FLAT_DEF)] in $::env(FLAT_SPEF_OUT)"
  exit 0
}

# ======================================================================
# Design
# ======================================================================

need $::env(FLAT_TOP_NETLIST) "top netlist"
need $::env(FLAT_TOP_SPEF) "top parasitics"
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {$view eq "flat"} {
  need $::env(FLAT_PARTITION_NETLIST) "partition netlist"
  need $::env(FLAT_PARTITION_SPEF) "partition parasitics"
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_PARTITION_NETLIST)
} else {
  need $::env(FLAT_PARTITION_LIB) "partition view"
  read_liberty $::env(FLAT_PARTITION_LIB)
  read_verilog $::env(FLAT_TOP_NETLIST)
}
link_design -hier sdfec

# Parasitics: the top's, and in the flat view each partition's under its
# instance. FLAT_INSTANCE_SPEF may give one instance a file of its own.
read_spef $::env(FLAT_TOP_SPEF)
set partitions [get_cells -filter "ref_name == chase_dec" *]
if {$view eq "flat"} {
  set own {}
  if {[info exists ::env(FLAT_INSTANCE_SPEF)]} {
    set own $::env(FLAT_INSTANCE_SPEF)
  }
  foreach partition $partitions {
    set name [get_full_name $partition]
    set spef [expr {[dict exists $own $name] ? [dict get $own $name] : $::env(FLAT_PARTITION_SPEF)}]
    read_spef -path $name $spef
  }
}
puts "Flat timing: $label, [llength $partitions] partitions, $::env(FLAT_WIRES)"

# Every driver must have parasitics, but for tie cells and drivers that
# load nothing
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  verdict 0 ${label}_parasitics "annotation report not read" "every loaded net"
  finish
}
set missing {}
foreach name [lrange [split $annotation \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
  } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  lappend missing $name
}
verdict [expr {![llength $missing]}] ${label}_parasitics \
  "[llength $missing] loaded drivers without parasitics [join [lrange $missing 0 2] {, }]" "none"

# ======================================================================
# Constraints
# ======================================================================

# The top's port budgets count from the mean arrival at the top's own
# registers, as in the top's sign-off, where the partitions are macros
# and no sink of the mean. Flat, the partitions' registers would join
# that mean and move every port budget by their difference, so the
# mode's constraints are read with this reference in its place.
proc top_mean_arrival {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set prefixes [lmap partition [get_cells -filter "ref_name == chase_dec" *] { string cat [get_full_name $partition] / }]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} { set inside 1; break }
    }
    set cell [get_cells -of_objects $pin]
    if {$inside || [get_property $cell is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    dict set arrivals $name [list $pin [expr {($early + $late) / 2.0}]]
  }
  if {![dict size $arrivals]} {
    error "top_mean_arrival: no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap {name entry} $arrivals { lindex $entry 1 }]] / [dict size $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap {name entry} $arrivals { list $name [expr {abs([lindex $entry 1] - $mean)}] }]] 0 0]
  puts [format "Flat timing: %s budgets from the mean of %d top registers, %.1f ps, at %s" \
    $clock [dict size $arrivals] $mean $nearest]
  return [list -clock $clock -reference_pin [lindex [dict get $arrivals $nearest] 0]]
}

if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
# A speed grade's period and port budgets come first
if {[info exists ::env(GRADE_CONSTRAINTS)]} {
  source $::env(GRADE_CONSTRAINTS)
}
if {$view eq "flat" && $::env(FLAT_CLOCKS) eq "propagated"} {
  set sdc_file [open $::env(FLAT_SDC)]
  set sdc [read $sdc_file]
  close $sdc_file
  if {![regsub -all {\[at_mean_arrival } $sdc {[top_mean_arrival } sdc]} {
    verdict 0 ${label}_budgets "no at_mean_arrival in [file tail $::env(FLAT_SDC)]" "budgets from the top's registers"
    finish
  }
  set flat_sdc [file join [file dirname $::env(FLAT_RESULTS)] ${label}.sdc]
  set sdc_file [open $flat_sdc w]
  puts -nonewline $sdc_file $sdc
  close $sdc_file
  read_sdc $flat_sdc
} else {
  read_sdc $::env(FLAT_SDC)
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Slack
# ======================================================================

# Hold keeps the 6 ps that flat timing reserves in sections 9.3 and 13.4
# of the specification, setup none.
set bounds  {setup 0 hold 6}
set results {}
foreach {check side} {setup max hold min} {
  set bound [dict get $bounds $check]
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  with_output_to_variable text { report_tns -$side -digits 1 }
  if {$worst eq "" || ![regexp {(-?[\d.]+)\s*$} [string trim $text] -> tns]} {
    verdict 0 ${label}_$check "no path or no total read" "slack $bound ps or more"
    continue
  }
  set slack [get_property $worst slack]
  dict set results $check [list $slack $tns]
  set path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  puts [format "Flat timing: %s_%s worst %.1f ps, total %.1f ps, %s" $label $check $slack $tns $path]
  set views {}
  if {$view eq "flat" && [info exists ::env(FLAT_VIEW_RESULTS)] && [file exists $::env(FLAT_VIEW_RESULTS)]} {
    set file [open $::env(FLAT_VIEW_RESULTS)]
    set other [read $file]
    close $file
    if {[dict exists $other $check]} {
      set seen [lindex [dict get $other $check] 0]
      set views [format ", views %.1f ps, flat %+.1f ps" $seen [expr {$slack - $seen}]]
    }
  }
  if {$view eq "flat"} {
    verdict [expr {$slack >= $bound}] flat_${mode}_${corner}_$check [format "%.1f ps, total %.1f ps%s" $slack $tns $views] \
      "slack $bound ps or more"
  }
}

if {[info exists ::env(FLAT_RESULTS)]} {
  set file [open $::env(FLAT_RESULTS) w]
  puts $file $results
  close $file
}

# Paths across the partitions' edges, to compare the views with flat
set edges [dict create in {} out {}]
foreach partition $partitions {
  set name [get_full_name $partition]
  dict lappend edges in  {*}[get_pins -quiet $name/cw_*]
  dict lappend edges out {*}[get_pins -quiet $name/dec_*]
}
foreach {side pins} $edges {
  if {![llength $pins]} {
    verdict 0 ${label}_edge_$side "no partition pins found" "pins of chase_dec"
    continue
  }
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} continue
    puts [format "Flat timing: %s_edge_%s_%s worst %.1f ps, %s to %s" $label $side $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Worst paths for the record
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -fields {fanout cap slew} -digits 1
}
if {[info exists ::env(FLAT_REPORT)]} {
  set file [open $::env(FLAT_REPORT) w]
  puts $file $paths
  close $file
}

finish
