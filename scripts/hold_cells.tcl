# ----------------------------------------------------------------------
# hold_cells.tcl
# Hold cells of the top by the end they serve
# ----------------------------------------------------------------------

# Hold cells are the delay cells and the repair's hold buffers. Each is
# followed through further hold cells and buffers to the pin it serves.
read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match HB* $master] || [regexp {(^|_)hold[0-9]*$} [$inst getName]]}
}

proc end_of {inst} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return none }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return two_loads }
    set load [lindex $loads 0]
    set next [$load getInst]
    set master [$next getMaster]
    if {[$master isBlock]} { return partition_input }
    if {[$master isSequential]} {
      set pin [[$load getMTerm] getName]
      set name [$next getName]
      if {$pin eq "SI"} {
        return [expr {[regexp {^u_(deal|input)} $name] ? "scan_deal_input" : "scan_other"}]
      }
      if {[string match u_input.llr_q* $name]} { return input_register }
      if {[string match u_merge* $name]} { return merge_register }
      if {[string match u_deal* $name]} { return deal_register }
      return other_register
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} { return logic }
    set inst $next
  }
  return deep
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  dict incr counts [end_of $inst]
  incr total
}
puts "Hold cells: $total"
foreach key {input_register scan_deal_input merge_register deal_register partition_input two_loads logic scan_other other_register none deep} {
  puts [format "Hold cells: %-18s %6d" $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}
