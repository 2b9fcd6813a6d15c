# ----------------------------------------------------------------------
# early_clock.tcl
# An earlier clock branch for the input port registers
# ----------------------------------------------------------------------

# An input port's budget counts its minimum delay of 0 from the mean
# clock arrival, so a register behind the port that is clocked after
# the mean needs hold delay for its lateness, the clock uncertainty, its
# hold time and the derates on both clock latencies. Clocked one stage
# of the tree earlier, it needs that much less. The registers named by
# EARLY_CLOCK_REGISTERS (glob patterns of instance names) are moved up
# the tree by one stage once it stands, before any timing repair:
#
# * a clock buffer or clock gate copy whose loads are all such registers
#   takes its clock from the net above the buffer that drives it, so
#   that its registers keep their clock net and skip that buffer;
# * registers that share a leaf buffer with others move onto the net
#   that feeds the leaf.
#
# A gate copy shared with other registers, or a branch with no buffer
# above it, stays as it is and is reported. No cell is added or moved.

set block [ord::get_db_block]
set ::early_patterns $::env(EARLY_CLOCK_REGISTERS)

proc early_match {name} {
  foreach pattern $::early_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  if {[string match BUF* $master]} { return [$inst findITerm A] }
  return ""
}

# The net one buffer above a clock input, or "" where none is
proc net_above {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set driver [net_driver $net]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  set above [[$inst findITerm A] getNet]
  if {$above eq "NULL"} { return "" }
  return $above
}

# Registers by the cell that drives their clock pin
set registers 0
set by_driver {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![early_match [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set driver [net_driver [$clock getNet]]
  if {$driver eq ""} continue
  dict lappend by_driver [[$driver getInst] getName] $clock
  incr registers
}
if {!$registers} {
  utl::error FLW 971 "Early clock: no register matches $::early_patterns"
}

set moved_cells 0
set moved_registers 0
set kept 0
dict for {name clocks} $by_driver {
  set inst [$block findInst $name]
  set net  [[lindex $clocks 0] getNet]
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  set input [clock_input $inst]
  if {$loads == [llength $clocks] && $input ne ""} {
    # The branch serves these registers alone: it moves up a stage
    set above [net_above $input]
    if {$above eq ""} {
      incr kept [llength $clocks]
      puts "Early clock: $name has no buffer above it, its [llength $clocks] registers stay"
      continue
    }
    $input disconnect
    $input connect $above
    incr moved_cells
    incr moved_registers [llength $clocks]
  } elseif {[string match BUF* [[$inst getMaster] getName]]} {
    # A shared leaf: these registers move onto the leaf's input net
    set above [[$inst findITerm A] getNet]
    foreach clock $clocks {
      $clock disconnect
      $clock connect $above
    }
    incr moved_registers [llength $clocks]
  } else {
    incr kept [llength $clocks]
    puts "Early clock: $name ([[$inst getMaster] getName]) is shared, its [llength $clocks] registers stay"
  }
}
puts "Early clock: $registers registers; $moved_registers clocked one stage earlier ($moved_cells branches moved up), $kept kept"
