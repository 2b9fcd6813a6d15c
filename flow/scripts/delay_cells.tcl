# ----------------------------------------------------------------------
# delay_cells.tcl
# Delay cells for hold repair only
# ----------------------------------------------------------------------

# The delay cells (HOLD_DELAY_CELLS, flow/dont_use.mk) are on the
# don't-use list, so that the port buffers, the design repair and the
# setup repair take buffers. with_delay_cells frees them for one hold
# repair and bars them again after it. A cell that the kit update bars
# (ECO_BARRED) stays barred.

proc ::delay_cell_list {} {
  if {![info exists ::env(HOLD_DELAY_CELLS)] || $::env(HOLD_DELAY_CELLS) eq ""} {
    utl::error FLW 1111 "Delay cells: HOLD_DELAY_CELLS is not set"
  }
  set barred [expr {[info exists ::env(ECO_BARRED)] ? $::env(ECO_BARRED) : {}}]
  set cells {}
  foreach pattern $::env(HOLD_DELAY_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] {
      set name [get_name $cell]
      set keep 1
      foreach base $barred {
        if {[string match ${base}_* $name]} { set keep 0 }
      }
      if {$keep} { lappend cells $cell }
    }
  }
  if {![llength $cells]} {
    utl::error FLW 1112 "Delay cells: no library cell matches $::env(HOLD_DELAY_CELLS)"
  }
  return $cells
}

proc ::with_delay_cells {script} {
  set cells [::delay_cell_list]
  unset_dont_use $cells
  puts "Delay cells: [llength $cells] freed for hold repair"
  set failed [catch {uplevel 1 $script} message options]
  set_dont_use $cells
  puts "Delay cells: [llength $cells] barred again"
  if {$failed} { return -options $options $message }
}
