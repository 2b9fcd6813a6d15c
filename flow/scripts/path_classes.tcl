# ----------------------------------------------------------------------
# path_classes.tcl
# Worst endpoint slack by start and end unit
# ----------------------------------------------------------------------

# Every failure ends the session with a FAIL line and exit 1, so that a
# missing or unread input never leaves an empty table behind.
proc fail {message} {
  puts "FAIL path_classes: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc input_file {file} {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what: [lindex [split $message \n] 0]"
  }
}

# ======================================================================
# Settings
# ======================================================================

set check  [setting CLASS_CHECK setup]
set margin [setting CLASS_MARGIN_PS 0]
set depth  [setting CLASS_DEPTH 0]
set report [setting CLASS_REPORT]
switch $check {
  setup   { set delay max }
  hold    { set delay min }
  default { fail "CLASS_CHECK is $check, not setup or hold" }
}
if {![string is double -strict $margin] || ![string is integer -strict $depth]} {
  fail "CLASS_MARGIN_PS ($margin) or CLASS_DEPTH ($depth) is not a number"
}

# ======================================================================
# Design
# ======================================================================

set libraries [setting CLASS_LIB_FILES]
foreach library $libraries {
  attempt "Liberty $library" { read_liberty [input_file $library] }
}
attempt "database" { read_db [input_file [setting CLASS_DATABASE]] }

set spef [input_file [setting CLASS_SPEF]]
proc parasitics {spef} {
  attempt "SPEF $spef" {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
}
parasitics $spef

# The constraints' helper places port delays on the built tree
set ::clock_tree_built 1
foreach sdc [setting CLASS_SDC_FILES] {
  attempt "SDC $sdc" { read_sdc [input_file $sdc] }
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  fail "no clock is defined"
}

# The port loads of the SDC are timed only once the SPEF is read again
parasitics $spef

# A net that the SPEF missed would be timed as an ideal wire. The timer
# also lists output pins with no net (the CON pins of unused adder
# carries), which carry no load and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  fail "parasitic annotation report not understood"
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name not found"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded nets have no parasitics from $spef"
}

# ======================================================================
# Units
# ======================================================================

# A unit is the register's name without bit indices, cut to CLASS_DEPTH
# components. Macro pins and ports go by their prefix (cw_, dec_ and so
# on). The eight partitions, the four SRAMs and the copies of a clock
# gate share one unit each.
proc unit {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    if {[regexp {^[a-z]+_} $name prefix]} {
      return $prefix
    }
    return [regsub {\[\d+\]$} $name {}]
  }
  set instance [$pin instance]
  set name [regsub {\$_[A-Z0-9_]+$} [get_full_name $instance] {}]
  set parts [split [regsub -all {\[\d+\]} $name {}] .]
  if {$::depth > 0} {
    set parts [lrange $parts 0 [expr {$::depth - 1}]]
  }
  set unit [regsub {_copy\d+$} [join $parts .] _copy]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    set port [get_name [$pin port]]
    regexp {^[a-z]+_} $port port
    return "[regsub {\d+$} $unit {}]/$port"
  }
  return $unit
}

# The launching pin of a macro's clock-to-output arc names its port
proc launch_pin {path_end} {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    return $start
  }
  set pins [[$path_end path] pins]
  if {[lindex $pins 0] ne $start} {
    set pins [lreverse $pins]
  }
  set next [lindex $pins 1]
  if {$next ne "" && ![$next is_top_level_port] && [$next instance] eq [$start instance]} {
    return $next
  }
  return $start
}

# ======================================================================
# Classes
# ======================================================================

set ends [sta::find_timing_paths -path_delay $delay -group_path_count 100000000 \
            -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  fail "no constrained $check endpoint"
}

array set count {}
array set failing {}
array set short {}
array set worst {}
array set worst_start {}
array set worst_end {}
foreach path_end $ends {
  set slack [expr {[$path_end slack] * 1e12}]
  set start [launch_pin $path_end]
  set end [$path_end pin]
  set class [list [unit $start] [unit $end]]
  if {![info exists count($class)]} {
    set count($class) 0
    set failing($class) 0
    set short($class) 0
    set worst($class) $slack
    set worst_start($class) [get_full_name $start]
    set worst_end($class) [get_full_name $end]
  }
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
  }
  if {$slack < $margin} {
    incr short($class)
  }
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set worst_start($class) [get_full_name $start]
    set worst_end($class) [get_full_name $end]
  }
}

# ======================================================================
# Table
# ======================================================================

set classes [lsort -command {apply {{a b} {
  expr {$::worst($a) < $::worst($b) ? -1 : $::worst($a) > $::worst($b) ? 1 : 0}
}}} [array names count]]

# A macro's minimum period (a partition view's own worst path) is no
# path check, so it is listed apart from the classes
sta::redirect_string_begin
report_check_types -min_period -violators -no_line_splits
set period_report [sta::redirect_string_end]
set period_misses [lsort -unique [regexp -all -inline -line {^\S+(?=\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\))} $period_report]]

set clock [lindex [all_clocks] 0]
set period [expr {[$clock period] * 1e12}]
set out [open $report w]
puts $out "Path classes, $check, [llength $ends] endpoints, [llength $classes] classes"
puts $out [format "Clock %s at %.1f ps, margin %.1f ps, database %s" \
             [get_name $clock] $period $margin [file tail $::env(CLASS_DATABASE)]]
puts $out "SDC [join $::env(CLASS_SDC_FILES) {, }]"
puts $out "Minimum period missed at [llength $period_misses] pins [lrange $period_misses 0 7]"
puts $out ""
set line [format "%-40s %-40s %9s %8s %8s %10s %8s  %s" \
            start end endpoints failing short worst_ps gap_ps "worst path"]
puts $out $line
puts $out [string repeat - [string length $line]]
foreach class $classes {
  puts $out [format "%-40s %-40s %9d %8d %8d %10.1f %8.1f  %s -> %s" \
               [lindex $class 0] [lindex $class 1] $count($class) $failing($class) \
               $short($class) $worst($class) [expr {$margin - $worst($class)}] \
               $worst_start($class) $worst_end($class)]
}
close $out
puts "Classes: [llength $classes] of [llength $ends] $check endpoints in $report"
