# ----------------------------------------------------------------------
# via_resistance.tcl
# Extraction with the cut layers' resistance
# ----------------------------------------------------------------------

# The technology LEF gives the cut layers V1 to V9 no resistance, and
# OpenROAD's extraction takes a via's resistance from the database's cut
# layer, so it counts every via as a short. The layer RC file gives the
# cut layers' values (set_layer_rc -via, in kOhm) for the placement and
# routing estimates, and sign-off's extraction sets the same values on
# the cut layers. On the release 1.3 candidate's top (run R15), OpenROAD's
# extraction without them read the clock at one in_ register 13 ps early
# at FF and its hold 2.4 ps above sign-off's; with them, its worst hold
# equals sign-off's (4.46 ps; runs/r16_release_1_3.rst, run V0). The
# own checks that extract in OpenROAD need this. The router in use
# (tools/README.rst) extracts with via values of its own and is not
# changed by it: on the development top of this change its extraction
# reads the worst hold 2.5 ps above sign-off's with or without this
# script (run V0).
#
# extract_with_vias sets the cut layers' resistance from the layer RC
# file for one extraction and puts the database's own values back after
# it, so the saved database keeps the technology as read.

namespace eval ::via_rc {}

# Layer RC file of the run: the flow's own, else the platform's
proc ::via_rc::rc_file {} {
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    return $::env(LAYER_PARASITICS_FILE)
  }
  return $::env(PLATFORM_DIR)/setRC.tcl
}

# Cut layer -> resistance in ohm, read from set_layer_rc -via lines
proc ::via_rc::resistances {file} {
  if {![file readable $file]} {
    utl::error FLW 1101 "Vias: layer RC file $file cannot be read"
  }
  set ch [open $file]
  set text [read $ch]
  close $ch
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s} $line]} continue
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohm]
        || ![string is double -strict $kohm]} {
      utl::error FLW 1102 "Vias: line not understood in $file: $line"
    }
    dict set found $layer [expr {$kohm * 1000.0}]
  }
  if {![dict size $found]} {
    utl::error FLW 1103 "Vias: no via resistance in $file"
  }
  return $found
}

# extract_parasitics with the cut layers' resistance set
proc ::extract_with_vias {args} {
  set tech [ord::get_db_tech]
  set saved {}
  set file [::via_rc::rc_file]
  dict for {layer ohm} [::via_rc::resistances $file] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL" || $cut eq ""} {
      utl::error FLW 1104 "Vias: no layer $layer in the technology"
    }
    dict set saved $layer [$cut getResistance]
    $cut setResistance $ohm
  }
  set values [lmap {layer ohm} [::via_rc::resistances $file] { format "%s %.1f" $layer $ohm }]
  puts "Vias: [dict size $saved] cut layers from [file tail $file] (ohm): [join $values {, }]"
  set failed [catch {uplevel 1 [list ::via_rc_extract_parasitics {*}$args]} message]
  dict for {layer ohm} $saved {
    [$tech findLayer $layer] setResistance $ohm
  }
  if {$failed} { error $message }
}

# The platform's extraction command, kept under its own name once
if {[info commands ::via_rc_extract_parasitics] eq ""} {
  rename ::extract_parasitics ::via_rc_extract_parasitics
  proc ::extract_parasitics {args} {
    uplevel 1 [list ::extract_with_vias {*}$args]
  }
}
