# ----------------------------------------------------------------------
# reset_window.tcl
# Release window of the top's reset pins against each clock, at one corner
# ----------------------------------------------------------------------

# A reset is released at the first stage of its synchronizer. A release
# that reaches that flip-flop inside its recovery and removal window can
# be taken at that clock edge or at the next one. For each reset pin and
# each first stage that it releases, this script times the release
# against a rising edge of the clock at the block's registers: the edge at
# the register whose arrival is nearest the mean, which the constraints'
# port budgets count from (at_mean_arrival, input delay 0). The timing
# keeps the constraints' derates and leaves out the clock uncertainty and
# the reset pins' own exceptions (a maximum delay and no hold relation,
# which replace the recovery and removal checks). It gives:
#
#   early  the latest release after the edge that the flip-flop still
#          takes at that edge (recovery: slow reset, early clock)
#   late   the earliest release after the edge that it takes only at the
#          next edge (removal: fast reset, late clock)
#
# A release from early to late ps after a rising edge can be taken at that
# edge or at the next one; outside that window the edge that takes it is
# fixed.
#
# Every failure ends the session with a FAIL line and exit 1, so that a
# missing input, a missing path or an untimed end never leaves a partial
# report.

proc fail {message} {
  puts "FAIL reset_window: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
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
# Design
# ======================================================================

set corner [setting WINDOW_CORNER]
set spef   [setting WINDOW_SPEF]
set report [setting WINDOW_REPORT]

foreach library [setting WINDOW_LIB_FILES] {
  attempt "Liberty $library" { read_liberty [input_file $library] }
}
attempt "database" { read_db [input_file [setting WINDOW_DATABASE]] }
if {[[ord::get_db_block] getName] ne "sdfec"} {
  fail "the database holds [[ord::get_db_block] getName], not sdfec"
}
attempt "SPEF $spef" {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER [input_file $spef]] 1]
  read_spef $spef
  sta::set_path_divider /
}

set ::clock_tree_built 1
foreach sdc [setting WINDOW_SDC_FILES] {
  attempt "SDC $sdc" { read_sdc [input_file $sdc] }
}
set_propagated_clock [all_clocks]

# The constraints bound the raw resets' wires with a maximum delay and no
# hold relation, which replaces the recovery and removal checks. Both are
# taken off here, and the window is the device's own, without the
# uncertainty that the constraints add as margin.
set reset_ports [get_ports {rst_core_n rst_pm_n}]
if {[llength $reset_ports] != 2} {
  fail "the reset pins rst_core_n and rst_pm_n are not both found"
}
attempt "exceptions" {
  unset_path_exceptions -setup -from $reset_ports
  unset_path_exceptions -hold -from $reset_ports
}
attempt "uncertainty" {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
}

# ======================================================================
# Windows
# ======================================================================

# The first stages that each reset pin releases in each clock
set stages_of {
  rst_core_n:clk_core {u_core_reset.stage1}
  rst_core_n:clk_pm   {u_pm_core_reset.stage1 u_pm_reset.stage1}
  rst_pm_n:clk_pm     {u_pm_reset.stage1}
}

# The pairs of this session, as pin:clock. A pin takes one input delay
# with a reference pin in a session, which cannot be replaced, so the two
# clocks of rst_core_n are timed in sessions of their own.
set pairs [setting WINDOW_PAIRS]
set ports_seen {}
set expected 0
foreach pair $pairs {
  if {![dict exists $stages_of $pair]} {
    fail "no reset pin and clock $pair"
  }
  set port [lindex [split $pair :] 0]
  if {$port in $ports_seen} {
    fail "$port is named twice in one session"
  }
  lappend ports_seen $port
  incr expected [llength [dict get $stages_of $pair]]
}

proc first_stage {name} {
  set found {}
  foreach inst [get_cells -quiet "${name}*"] {
    set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == RESETN"]
    if {[llength $pin] == 1} {
      lappend found [list [get_full_name $inst] $pin [get_property $inst ref_name]]
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] flip-flops with RESETN match ${name}*"
  }
  return [lindex $found 0]
}

# The one checked path from the reset pin to the flip-flop's RESETN, read
# at once, since the next search frees it: data arrival, clock delay to
# the flip-flop, library time, required time and slack
proc check_of {port pin delay role} {
  set ends [find_timing_paths -rise_from [get_ports $port] -to $pin \
              -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    fail "[llength $ends] $delay paths from $port to [get_full_name $pin]"
  }
  set end [lindex $ends 0]
  if {![$end is_check]} {
    fail "the $delay path from $port to [get_full_name $pin] is no $role check"
  }
  set check [$end check_role]
  if {![string match "${role}*" $check]} {
    fail "the $delay path from $port to [get_full_name $pin] is a $check check, not $role"
  }
  set values {}
  foreach value [list [$end data_arrival_time] [$end target_clk_delay] [$end margin] \
                   [$end data_required_time] [$end slack]] {
    if {![string is double -strict $value]} {
      fail "an unread time on the $delay path to [get_full_name $pin]: $value"
    }
    lappend values [sta::time_sta_ui $value]
  }
  return $values
}

set out [open $report w]
puts $out "# Reset release windows at $corner, from [file tail $spef]"
puts $out "# times in ps against a rising edge at the mean clock arrival of the registers"
puts $out [format "%-10s %-8s %-28s %-26s %9s %9s %9s %9s %9s %9s %8s %8s" \
  pin clock flip_flop cell reset_max reset_min clock_min clock_max recovery removal early late]

set rows 0
foreach pair $pairs {
  lassign [split $pair :] port clock
  set stages [dict get $stages_of $pair]
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq ""} {
    fail "no clock $clock"
  }
  # The edge at the mean clock arrival of the block's registers, the
  # reference of the port budgets
  attempt "input delay" {
    set reference [at_mean_arrival $clock]
    if {[lsearch -exact $reference -reference_pin] < 0} {
      error "no reference pin for $clock: $reference"
    }
    set_input_delay 0 {*}$reference [get_ports $port]
  }
  set reference_pin [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]
  puts $out "# $port against $clock at [get_full_name $reference_pin]"
  foreach stage $stages {
    lassign [first_stage $stage] inst pin cell
    lassign [check_of $port $pin max recovery] reset_max clock_min recovery rec_required rec_slack
    lassign [check_of $port $pin min removal]  reset_min clock_max removal  rem_required rem_slack
    # Recovery: launched at the edge at 0, captured at the next one, one
    # period later. Removal: launched and captured at the edge at 0.
    set rec_edge [expr {$rec_required + $recovery - $clock_min}]
    set rem_edge [expr {$rem_required - $removal - $clock_max}]
    set period   [expr {$clock eq "clk_pm" ? 4000.0 : [get_property $clock_object period]}]
    if {abs($rem_edge) > 0.5 || abs($rec_edge - $period) > 0.5} {
      fail "the checks at $inst capture at $rec_edge and $rem_edge ps, not at $period and 0"
    }
    foreach {required arrival slack} [list $rec_required $reset_max $rec_slack $rem_required $reset_min $rem_slack] sign {1 -1} {
      if {abs($sign * ($required - $arrival) - $slack) > 0.5} {
        fail "the slack $slack at $inst does not follow from its times"
      }
    }
    set early [expr {$clock_min - $recovery - $reset_max}]
    set late  [expr {$clock_max + $removal - $reset_min}]
    puts $out [format "%-10s %-8s %-28s %-26s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %8.1f %8.1f" \
      $port $clock $inst $cell $reset_max $reset_min $clock_min $clock_max $recovery $removal $early $late]
    puts [format "Window: %s %s %s %s from %.1f to %.1f ps after the edge" \
      $corner $port $clock $inst $early $late]
    incr rows
  }
}
close $out
if {$rows != $expected} {
  fail "$rows windows, not $expected"
}
