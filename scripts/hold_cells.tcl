# ----------------------------------------------------------------------
# hold_cells.tcl
# Hold cells of a level by the end they serve, with the timing of each end
# ----------------------------------------------------------------------

# Hold cells are the delay cells (HB*) and the repair's hold buffers. Each
# is followed through further hold cells and buffers to the pins it
# serves, and each served end is timed for hold at one corner. The report
# gives for each class of end the cells, the launch and capture clock
# arrivals, the part of the two clock paths that they do not share, and
# the hold slack with and without the hold cells' part of the path.
#
# The timer is the one that reads the sign-off run's layout. HOLD_SPEF
# names the sign-off run's parasitics for the corner, or is "placement"
# for the flow's own estimate from the placement (the estimate that the
# flow's repair after the clock tree works on).
#
# Every failure ends the session with a FAIL line and exit 1, so that a
# missing input or an unread report line never leaves a partial table.

proc fail {message} {
  puts "FAIL hold_cells: $message"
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
# Design
# ======================================================================

set level  [setting HOLD_LEVEL]
set corner [setting HOLD_CORNER]
set spef   [setting HOLD_SPEF]
set report [setting HOLD_REPORT]
set ends_file [setting HOLD_ENDS]
# Optional: the ends with a hold cell and less setup slack than this
# (ps) are listed
set setup_limit [expr {[info exists ::env(HOLD_SETUP_LIMIT_PS)] ? $::env(HOLD_SETUP_LIMIT_PS) : ""}]
if {$setup_limit ne "" && ![string is double -strict $setup_limit]} {
  fail "HOLD_SETUP_LIMIT_PS is not a number: $setup_limit"
}

foreach library [setting HOLD_LIB_FILES] {
  attempt "Liberty $library" { read_liberty [input_file $library] }
}
# The sign-off run's database, or a layout's DEF with its LEFs
set database [setting HOLD_DATABASE]
if {[file extension $database] eq ".def"} {
  foreach lef [setting HOLD_LEF_FILES] {
    attempt "LEF $lef" { read_lef [input_file $lef] }
  }
  attempt "DEF" { read_def [input_file $database] }
} else {
  attempt "database" { read_db [input_file $database] }
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "the database holds [$block getName], not $level"
}

if {$spef eq "placement"} {
  attempt "RC settings" { source [input_file [setting HOLD_RC_FILE]] }
  # Clock wires priced on the layer that the flow's tree step gives them
  attempt "clock wires" { set_wire_rc -clock -layer [setting HOLD_CLOCK_LAYER] }
  attempt "placement estimate" { estimate_parasitics -placement }
  set wires "the flow's placement estimate"
} else {
  attempt "SPEF $spef" {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER [input_file $spef]] 1]
    read_spef $spef
    sta::set_path_divider /
  }
  set wires "parasitics [file tail $spef]"
}

# The constraints' helper places port delays on the built tree
set ::clock_tree_built 1
foreach sdc [setting HOLD_SDC_FILES] {
  attempt "SDC $sdc" { read_sdc [input_file $sdc] }
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  fail "no clock is defined"
}

# The functional mode holds scan_en at 0, which leaves the scan paths
# untimed. As in the flow, scan_en is freed here with its delay from the
# mean clock arrival, so that the scan inputs are timed with the data
# inputs; hold does not depend on the period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]

# ======================================================================
# Hold cells and the ends they serve
# ======================================================================

proc is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match HB* $master] || [is_hold_origin $inst]}
}

# A cell that a hold repair inserted, by its name: the repair's hold
# buffers (holdN) and the top's delay cells of the input registers
# (NAME_holdN). Other delay-cell masters are buffers of the design and
# setup repairs and of the ports, which take HB1xp67 as their smallest
# buffer.
proc is_hold_origin {inst} {
  regexp {(^hold[0-9]+$)|(_hold[0-9]*$)} [$inst getName]
}

proc is_passing {inst} {
  expr {[is_hold_cell $inst] || [regexp {^BUF} [[$inst getMaster] getName]]}
}

# The end pins behind a hold cell: through hold cells and buffers to the
# first pin of anything else
proc ends_of {inst {depth 0}} {
  if {$depth > 60} {
    fail "[$inst getName]: more than 60 cells in a row of buffers"
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return {}
  }
  set found {}
  foreach bterm [[$output getNet] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port:[$bterm getName]" }
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set next [$iterm getInst]
    if {[is_passing $next]} {
      lappend found {*}[ends_of $next [expr {$depth + 1}]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The class of one end pin: scan input, partition pin, SRAM pin, register
# data, or logic. A reset flip-flop's scan multiplexer counts as the
# flip-flop: its A2 input is the scan input and A1 the data input.
proc end_class {iterm} {
  if {[string match port:* $iterm]} { return port_output }
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeregfile* [$master getName]] ? "sram_pin" : "partition_pin"}]
  }
  if {[string match *_scan_mux [$inst getName]]} {
    return [expr {$pin eq "A2" ? "scan_input" : "register_data"}]
  }
  if {[$master isSequential]} {
    if {$pin eq "SI"} { return scan_input }
    if {$pin eq "SE"} { return scan_enable }
    return register_data
  }
  return logic
}

# The unit of an instance: its first level of hierarchy, or two levels
# for the partition's front end
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} { return top }
  if {[lindex $parts 0] eq "u_front" && [llength $parts] > 2} {
    return "[lindex $parts 0].[lindex $parts 1]"
  }
  return [lindex $parts 0]
}

set cells {}
set end_cells {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  set ends [ends_of $inst]
  if {![llength $ends]} {
    dict lappend cells none $inst
    continue
  }
  set classes [lsort -unique [lmap iterm $ends { end_class $iterm }]]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict lappend cells $class $inst
  foreach iterm $ends {
    set key [expr {[string match port:* $iterm] ? $iterm : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    dict lappend end_cells $key [$inst getName]
  }
}
set total [tcl::mathop::+ 0 {*}[lmap {class list} $cells { llength $list }]]
puts "Hold cells: $total in $level"

# ======================================================================
# Timing of each end
# ======================================================================

# The timer's pin of an end, and how a path is asked for: -to a register,
# macro or port, -through a scan multiplexer's input or a logic pin
proc end_pin {key} {
  if {[string match port:* $key]} {
    set pin [get_ports [string range $key 5 end]]
  } else {
    set pin [sta::find_pin $key]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    fail "$key is not a pin of the timer's netlist"
  }
  set how -through
  if {[string match port:* $key]} {
    set how -to
  } else {
    set inst [[ord::get_db_block] findInst [file dirname $key]]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { set how -to }
  }
  list $pin $how
}

# One minimum path to the end, reported in full with both clock paths.
proc end_report {key class} {
  lassign [end_pin $key] pin how
  sta::with_output_to_variable text \
    [list report_checks -path_delay min $how $pin -format full_clock_expanded -digits 2]
  return $text
}

# Worst setup slack of the paths through the end, in ps, or "" where no
# constrained path reaches it
proc end_setup {key} {
  lassign [end_pin $key] pin how
  set paths [find_timing_paths -path_delay max $how $pin -group_path_count 1]
  if {![llength $paths]} { return "" }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} { return "" }
  return $slack
}

# A line of the path: delay, time, optional edge, name, optional cell
set line_re {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(\S+)(?:\s+\((\S+)\))?}

proc parse_report {key text} {
  global line_re hold_names
  if {[string match "*No paths found*" $text] || ![regexp {Startpoint: (\S+)\s+\(([^)]*)} $text -> start kind]} {
    return {}
  }
  set port [string match "input port*" $kind]
  set section 1
  set launch_pins {}
  set capture_pins {}
  set launch {}
  set capture {}
  set crpr {}
  set libhold {}
  set slack {}
  set span 0.0
  set cells 0
  set data 0
  set previous {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line]} {
      set section 2
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      set slack $value
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> value]} {
      set crpr $value
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (?:hold|removal) time} $line -> value]} {
      set libhold $value
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line]} {
      if {$section == 2 && $capture eq "" && $previous ne ""} { set capture $previous }
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?input external delay} $line -> delay time]} {
      if {$section == 1 && !$data} { set launch [expr {$time - $delay}]; set data 1 }
      continue
    }
    if {![regexp $line_re $line -> delay time name cell]} continue
    # Headers such as "clock clk_core (rise edge)" name no pin
    if {$name in {clock data library input output}} continue
    if {$section == 1} {
      if {!$data && !$port && [string first "$start/" $name] == 0 && ![regexp {/(CLK|clk|wclk|rclk|clk_core|clk_pm)$} $name]} {
        set launch $previous
        set data 1
      }
      if {!$data} {
        lappend launch_pins $name $time
      } else {
        set inst [file dirname $name]
        if {[dict exists $hold_names $inst] && $cell ne ""} {
          set span [expr {$span + $delay}]
          incr cells
        }
      }
    } else {
      lappend capture_pins $name $time
    }
    set previous $time
  }
  if {$slack eq "" || $launch eq "" || $capture eq ""} {
    fail "$key: the report's path could not be read (slack '$slack', launch '$launch', capture '$capture')"
  }
  if {$crpr eq ""} { set crpr 0.0 }
  if {$libhold eq ""} { set libhold 0.0 }

  # The clock paths' common part: the pins that both name, from the root
  set common_launch 0.0
  set common_capture 0.0
  set shared 0
  foreach {lname ltime} $launch_pins {cname ctime} $capture_pins {
    if {$lname ne $cname || $lname eq ""} break
    set common_launch $ltime
    set common_capture $ctime
    incr shared
  }
  set unshared [expr {($launch - $common_launch) + ($capture - $common_capture)}]
  set stages [expr {[llength $launch_pins] / 2 + [llength $capture_pins] / 2 - 2 * $shared}]
  return [list start $start port $port launch $launch capture $capture unshared $unshared stages $stages \
            crpr $crpr libhold $libhold slack $slack raw [expr {$slack - $span}] cells $cells]
}

set hold_names {}
dict for {class list} $cells {
  foreach inst $list { dict set hold_names [$inst getName] 1 }
}

# Classes of ends: a register data end fed from an input port is a port
# input; the cells follow their end's final class
set rows {}
set ends_out [open $ends_file w]
puts $ends_out "# Hold cells' ends of $level at $corner ($wires); generated by scripts/hold_cells.tcl"
puts $ends_out "class,unit,end,start,cells_on_path,launch_ps,capture_ps,unshared_ps,unshared_stages,crpr_ps,library_hold_ps,slack_ps,raw_slack_ps,setup_ps"
set timed 0
set setup_short {}
set setup_untimed {}
dict for {key names} $end_cells {
  if {[string match port:* $key]} {
    set inst_name top
    set class port_output
  } else {
    set inst_name [file dirname $key]
    set class [end_class [[$block findInst $inst_name] findITerm [file tail $key]]]
  }
  set text [end_report $key $class]
  if {[info exists ::env(HOLD_DEBUG)] && [string match $::env(HOLD_DEBUG) $key]} { set f [open /tmp/hc/debug.txt w]; puts $f $text; close $f }
  set parsed [parse_report $key $text]
  if {![llength $parsed]} {
    dict lappend rows unconstrained [list $key {} $names]
    puts $ends_out "unconstrained,[unit_of $inst_name],$key,,,,,,,,,,,"
    continue
  }
  if {$class eq "register_data" && [dict get $parsed port]} {
    set class port_input
  }
  dict lappend rows $class [list $key $parsed $names]
  set setup ""
  if {$setup_limit ne ""} {
    set setup [end_setup $key]
    if {$setup eq ""} {
      lappend setup_untimed [list $class $key [llength $names]]
    } elseif {$setup < $setup_limit} {
      lappend setup_short [list $class $key $setup [llength $names]]
    }
    set setup [expr {$setup eq "" ? "" : [format %.2f $setup]}]
  }
  puts $ends_out [join [list $class [unit_of $inst_name] $key [dict get $parsed start] [dict get $parsed cells] \
    [dict get $parsed launch] [dict get $parsed capture] [format %.2f [dict get $parsed unshared]] [dict get $parsed stages] \
    [dict get $parsed crpr] [dict get $parsed libhold] [dict get $parsed slack] [format %.2f [dict get $parsed raw]] $setup] ,]
  incr timed
}
close $ends_out

# A cell's class is that of its ends after the port inputs are split off
set cell_class {}
dict for {class list} $rows {
  foreach row $list {
    foreach name [lindex $row 2] {
      if {[dict exists $cell_class $name] && [dict get $cell_class $name] ne $class} {
        dict set cell_class $name mixed
      } else {
        dict set cell_class $name $class
      }
    }
  }
}
set class_cells {}
set class_origin {}
dict for {name class} $cell_class {
  dict incr class_cells $class
  if {[is_hold_origin [$block findInst $name]]} { dict incr class_origin $class }
}
if {[dict exists $cells none]} {
  dict set class_cells none [llength [dict get $cells none]]
  foreach inst [dict get $cells none] {
    if {[is_hold_origin $inst]} { dict incr class_origin none }
  }
}

# ======================================================================
# Report
# ======================================================================

proc stats {values} {
  set values [lsort -real $values]
  set n [llength $values]
  if {!$n} { return [list - - -] }
  list [format %.1f [lindex $values 0]] [format %.1f [lindex $values [expr {$n / 2}]]] \
       [format %.1f [expr {[tcl::mathop::+ {*}$values] / $n}]]
}

set out [open $report w]
puts $out "Hold cells of $level at $corner, timed with $wires (generated by scripts/hold_cells.tcl)"
puts $out "Times in ps. Launch and capture are clock arrivals at the launching register (for a port, its"
puts $out "reference register) and at the capturing pin; unshared is the part of the two clock paths"
puts $out "after their last common pin, summed; raw slack is the slack with the hold cells' delays"
puts $out "taken out of the path."
puts $out ""
puts $out "Cells are delay-cell masters (HB*) and hold buffers; 'hold' counts those that a hold repair"
puts $out "inserted, the rest being buffers of other repairs and ports in a delay-cell master."
puts $out "'Same' counts the ends whose launch and capture share their last clock net."
puts $out ""
puts $out [format "%-14s %6s %6s %6s %8s %8s %9s %7s %18s %18s %6s" class cells hold ends launch capture unshared "same" "raw slack min/med" "slack min/med" units]
set summary {}
foreach class {port_input port_output scan_input partition_pin sram_pin register_data scan_enable logic mixed unconstrained none} {
  set n_cells [expr {[dict exists $class_cells $class] ? [dict get $class_cells $class] : 0}]
  set list [expr {[dict exists $rows $class] ? [dict get $rows $class] : {}}]
  if {!$n_cells && ![llength $list]} continue
  set timed_rows [lmap row $list { expr {[llength [lindex $row 1]] ? [lindex $row 1] : [continue]} }]
  set launch   [lmap p $timed_rows { dict get $p launch }]
  set capture  [lmap p $timed_rows { dict get $p capture }]
  set unshared [lmap p $timed_rows { dict get $p unshared }]
  set raw      [lmap p $timed_rows { dict get $p raw }]
  set slack    [lmap p $timed_rows { dict get $p slack }]
  set same     [llength [lmap p $timed_rows { expr {[dict get $p stages] <= 2 ? 1 : [continue]} }]]
  set units {}
  foreach row $list { dict incr units [unit_of [file dirname [lindex $row 0]]] }
  set top_units [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 7]
  set n_origin [expr {[dict exists $class_origin $class] ? [dict get $class_origin $class] : 0}]
  puts $out [format "%-14s %6d %6d %6d %8s %8s %9s %7s %18s %18s  %s" $class $n_cells $n_origin [llength $list] \
    [lindex [stats $launch] 2] [lindex [stats $capture] 2] [lindex [stats $unshared] 2] $same \
    "[lindex [stats $raw] 0] / [lindex [stats $raw] 1]" "[lindex [stats $slack] 0] / [lindex [stats $slack] 1]" $top_units]
  lappend summary $class [list $n_cells $n_origin]
}
set origin_total [tcl::mathop::+ 0 {*}[dict values $class_origin]]
puts $out ""
puts $out "Hold cells: $total delay-cell masters and hold buffers, $origin_total inserted by hold repairs; ends timed: $timed"
if {$setup_limit ne ""} {
  puts $out ""
  puts $out "Ends with a hold cell and less than $setup_limit ps of setup at $corner: [llength $setup_short]"
  foreach row [lsort -real -index 2 $setup_short] {
    lassign $row class key setup n
    puts $out [format "  %-14s %8.2f ps  %2d cells  %s" $class $setup $n $key]
  }
  puts $out "Ends with a hold cell and no setup path: [llength $setup_untimed]"
  foreach row $setup_untimed {
    lassign $row class key n
    puts $out [format "  %-14s %2d cells  %s" $class $n $key]
  }
}
close $out

set check [tcl::mathop::+ 0 {*}[dict values $class_cells]]
if {$check != $total} {
  fail "the classes hold $check cells, not $total"
}
foreach {class n} $summary {
  puts [format "Hold cells: %-14s %6d  hold repair %6d" $class {*}$n]
}
puts "Hold cells: $origin_total inserted by hold repairs"
if {$setup_limit ne ""} {
  puts "Hold cells: [llength $setup_short] ends under $setup_limit ps of setup, [llength $setup_untimed] with no setup path"
}
puts "Hold cells: report in $report"
