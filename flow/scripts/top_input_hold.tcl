# ----------------------------------------------------------------------
# top_input_hold.tcl
# One delay cell for each input register short of hold
# ----------------------------------------------------------------------

# An in_ bit meets its input register at the pin with a minimum delay of
# 0 from the mean clock arrival, and the derates on that arrival open a
# hold gap of 40 to 60 ps at SS and FF. The repair fills it with chains
# of the smallest delay cell, so each register is given one delay cell
# here, sized up until it meets hold at both corners or is the largest.
# The repair then pads the registers that are still short.
set block  [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)
set sizes  $::env(TOP_INPUT_HOLD_CELLS)

# Data pins of registers that a port reaches through buffers alone
proc register_ends {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found "[$inst getName]/D"
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend found {*}[register_ends [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set ends {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match $::env(TOP_INPUT_HOLD_PORTS) [$bterm getName]]} continue
  if {[$bterm getNet] ne "NULL"} {
    lappend ends {*}[register_ends [$bterm getNet]]
  }
}

# Worst hold slack of each end over the corners
proc hold_slacks {ends} {
  set slacks {}
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -to [get_pins $ends] \
      -group_path_count [llength $ends] -endpoint_path_count 1]
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
        dict set slacks $end $slack
      }
    }
  }
  return $slacks
}

set cell_of {}
set inserted 0
for {set size 0} {$size < [llength $sizes]} {incr size} {
  estimate_parasitics -placement
  set short 0
  dict for {end slack} [hold_slacks $ends] {
    if {$slack >= $margin} continue
    incr short
    set master [lindex $sizes $size]
    if {![dict exists $cell_of $end]} {
      set name [string map {/ _ [ _ ] _ . _ $ _} $end]
      set cell [insert_buffer -load_pins [get_pins $end] -buffer_cell $master \
        -buffer_name ${name}_hold -net_name ${name}_hold]
      dict set cell_of $end $cell
      incr inserted
    } else {
      replace_cell [dict get $cell_of $end] $master
    }
  }
  puts "Hold: $short of [llength $ends] input registers short of $margin ps before the step to [lindex $sizes $size]"
  if {!$short} break
}

estimate_parasitics -placement
set short [llength [lmap {end slack} [hold_slacks $ends] { expr {$slack < $margin ? $end : [continue]} }]]
puts "Hold: $inserted delay cells on [llength $ends] input registers, $short still short of $margin ps"
