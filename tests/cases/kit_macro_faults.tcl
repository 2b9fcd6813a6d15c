# ----------------------------------------------------------------------
# kit_macro_faults.tcl
# Layouts with a moved, a turned or an unreadable macro
# ----------------------------------------------------------------------

# Run by tclsh on the frozen DEF. Only the header and the components are
# written, which is all that the macro check reads. With CASE_FAULT
# moved, the first macro of CASE_MASTER moves one site east and the last
# is mirrored. With cut, one component line loses its name and
# master, so the section no longer parses.

set channel [open $::env(CASE_DEF_IN)]
set text [read $channel]
close $channel

regexp -indices {\nCOMPONENTS\s+\d+\s*;} $text header
regexp -indices {\nEND\s+COMPONENTS} $text footer
regexp {^(.*?\nDIEAREA[^;]*;)} $text -> head
set section [string range $text [lindex $header 0] [lindex $footer 1]]

set master $::env(CASE_MASTER)
set names [regexp -all -inline "\n\\s*-\\s+(\\S+)\\s+$master\\M" $section]
set names [lmap {whole name} $names { set name }]
if {[llength $names] < 2} {
  error "fewer than two instances of $master in $::env(CASE_DEF_IN)"
}

switch $::env(CASE_FAULT) {
  moved {
    set first [lindex $names 0]
    set last  [lindex $names end]
    set pattern "(-\\s+[regsub -all {[][\\.]} $first {\\&}]\\s+$master\[^;\]*?\\(\\s*)(-?\\d+)"
    regexp $pattern $section -> prefix x
    regsub $pattern $section "\\1[expr {$x + 54}]" section
    set pattern "(-\\s+[regsub -all {[][\\.]} $last {\\&}]\\s+$master\[^;\]*?\\)\\s*)(N|S|FN|FS)\\M"
    regexp $pattern $section -> prefix orientation
    set turned [dict get {N FN FN N S FS FS S} $orientation]
    regsub $pattern $section "\\1$turned" section
    puts "Case: $first moved 0.054 um east, $last turned from $orientation to $turned"
  }
  cut {
    regsub "\n\\s*-\\s+(\\S+)\\s+$master\\M" $section "\n - " section
    puts "Case: the component [lindex $names 0] lost its name and master"
  }
  default {
    error "unknown CASE_FAULT $::env(CASE_FAULT)"
  }
}

set channel [open $::env(CASE_DEF_OUT) w]
puts $channel "$head$section\nEND DESIGN"
close $channel
