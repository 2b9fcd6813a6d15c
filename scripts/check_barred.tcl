# ----------------------------------------------------------------------
# check_barred.tcl
# Barred cells of the kit update in netlists
# ----------------------------------------------------------------------

# Run by tclsh. BARRED_NETLISTS must hold none of BARRED_CELLS, and
# BARRED_FROZEN, the frozen netlists, are counted for the record. A
# frozen netlist without any barred cell means a wrong list or netlist.

set barred $::env(BARRED_CELLS)
set failures 0

proc verdict {name ok detail} {
  puts [format "%-4s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# Cells of a structural netlist by master. Every statement must be a
# declaration, an assignment or a cell instance.
proc count_masters {path} {
  if {![file readable $path]} {
    error "no netlist at $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all -line {//.*$} $text "" text

  set counts [dict create]
  set modules 0
  set ends 0
  set number 0
  foreach statement [split $text ";"] {
    incr number
    set statement [string trim $statement]
    while {[regexp {^endmodule\M\s*(.*)$} $statement -> statement]} {
      incr ends
    }
    if {$statement eq ""} continue
    if {[regexp {^module\s+\S+} $statement]} {
      incr modules
    } elseif {[regexp {^(input|output|inout|wire|reg|tri|supply0|supply1|assign)\M} $statement]} {
    } elseif {[regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> master]} {
      dict incr counts $master
    } else {
      error "$path: statement $number is not understood: [string range $statement 0 80]"
    }
  }
  if {$modules == 0 || $modules != $ends} {
    error "$path: $modules modules and $ends endmodule, the netlist is cut short or empty"
  }
  return $counts
}

proc show_counts {counts} {
  return [join [lmap cell $::barred { expr {[dict exists $counts $cell] ? "$cell [dict get $counts $cell]" : [continue]} }] ", "]
}

# ======================================================================
# Frozen netlists
# ======================================================================

foreach netlist $::env(BARRED_FROZEN) {
  set name [file tail [file dirname $netlist]]/[file tail $netlist]
  if {[catch {count_masters $netlist} counts]} {
    verdict frozen_read 0 $counts
    continue
  }
  set total 0
  foreach cell $barred {
    if {[dict exists $counts $cell]} { incr total [dict get $counts $cell] }
  }
  puts "Barred: frozen $name holds $total barred cells: [show_counts $counts]"
  verdict frozen_barred [expr {$total > 0}] "$name, $total barred cells (the frozen netlist keeps them for the update)"
}

# ======================================================================
# ECO netlists
# ======================================================================

if {![llength $::env(BARRED_NETLISTS)] || ![llength $::env(BARRED_FROZEN)]} {
  verdict netlist_read 0 "no netlist given"
}

foreach netlist $::env(BARRED_NETLISTS) {
  set name [file tail [file dirname $netlist]]/[file tail $netlist]
  if {[catch {count_masters $netlist} counts]} {
    verdict netlist_read 0 $counts
    continue
  }
  set cells [tcl::mathop::+ 0 {*}[dict values $counts]]
  set found [show_counts $counts]
  verdict barred_cells [expr {$found eq ""}] "$name, $cells cells[expr {$found eq "" ? ", none barred" : ": $found"}]"
}

if {$failures} {
  puts "Barred cells: $failures failed"
  exit 1
}
puts "Barred cells: all passed"
