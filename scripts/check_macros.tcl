# ----------------------------------------------------------------------
# check_macros.tcl
# Macro placement of an ECO layout against the frozen one
# ----------------------------------------------------------------------

# Run by tclsh on two DEF files. Every instance of MACROS_MASTERS keeps
# its name, location and orientation, and the ECO adds none.

set failures 0

proc verdict {name ok detail} {
  puts [format "%-4s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# Database units and the placed instances of the given masters, as a
# dict of name to {master x y orientation}. Every component must parse.
proc read_macros {path masters} {
  if {![file readable $path]} {
    error "no layout at $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel

  if {![regexp {\nUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units]} {
    error "$path has no UNITS DISTANCE MICRONS"
  }
  if {![regexp -indices {\nCOMPONENTS\s+(\d+)\s*;} $text header count_range]
      || ![regexp -indices {\nEND\s+COMPONENTS} $text footer]} {
    error "$path has no whole COMPONENTS section"
  }
  set declared [string range $text {*}$count_range]
  set section [string range $text [lindex $header 1]+1 [lindex $footer 0]-1]

  set macros [dict create]
  set components 0
  foreach entry [split $section ";"] {
    set entry [string trim $entry]
    if {$entry eq ""} continue
    if {![regexp {^-\s+([^\s+(]\S*)\s+([A-Za-z_]\S*)(.*)$} $entry -> name master rest]} {
      error "$path: component [expr {$components + 1}] is not understood: [string range $entry 0 80]"
    }
    incr components
    if {$master ni $masters} continue
    if {![regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\M} $rest -> x y orientation]} {
      error "$path: macro $name has no placement"
    }
    dict set macros $name [list $master $x $y $orientation]
  }
  if {$components != $declared} {
    error "$path: COMPONENTS declares $declared and holds $components"
  }
  return [list $units $macros]
}

proc show {units place} {
  lassign $place master x y orientation
  return [format "%s at (%.3f %.3f) %s" $master [expr {double($x) / $units}] [expr {double($y) / $units}] $orientation]
}

set masters $::env(MACROS_MASTERS)
set expected $::env(MACROS_COUNT)

if {[catch {read_macros $::env(MACROS_FROZEN) $masters} frozen]} {
  verdict frozen_read 0 $frozen
}
if {[catch {read_macros $::env(MACROS_ECO) $masters} eco]} {
  verdict eco_read 0 $eco
}
if {$failures} {
  puts "Macros: $failures failed"
  exit 1
}

lassign $frozen frozen_units frozen_macros
lassign $eco eco_units eco_macros
verdict units [expr {$frozen_units == $eco_units}] "$eco_units units a micron in the ECO layout, $frozen_units in the frozen one"
verdict frozen_count [expr {[dict size $frozen_macros] == $expected}] \
  "[dict size $frozen_macros] instances of [join $masters {, }] in the frozen layout, $expected planned"

# ======================================================================
# Each macro
# ======================================================================

dict for {name place} $frozen_macros {
  if {![dict exists $eco_macros $name]} {
    verdict macro_missing 0 "$name: [show $frozen_units $place] in the frozen layout, not in the ECO layout"
    continue
  }
  set moved [dict get $eco_macros $name]
  if {$moved eq $place} {
    puts "Macros: $name [show $frozen_units $place]"
  } else {
    verdict macro_place 0 "$name: [show $eco_units $moved], frozen [show $frozen_units $place]"
  }
}
foreach name [dict keys $eco_macros] {
  if {![dict exists $frozen_macros $name]} {
    verdict macro_added 0 "$name: [show $eco_units [dict get $eco_macros $name]], not in the frozen layout"
  }
}
verdict macro_places [expr {$failures == 0}] "[dict size $eco_macros] of [dict size $frozen_macros] macros in the ECO layout, name, location and orientation as frozen"

if {$failures} {
  puts "Macros: $failures failed"
  exit 1
}
puts "Macros: all passed"
