# ----------------------------------------------------------------------
# cts_prepare.tcl
# Clock wires, SRAM clock pins and clock gate copies
# ----------------------------------------------------------------------

set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# The tree builder would put the SRAMs on a tree of their own, clocked
# apart from the registers that feed them, which widens hold repair at
# their inputs. Their clock pins leave the net here, and cts_repair.tcl
# hangs them on the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::macro_clock_pins] macro clock pins set aside"

# ======================================================================
# Clock gate copies
# ======================================================================

# The RTL's gates clock up to 512 registers each, spread over as much as
# 100 um. The tree builder reached them through two buffer levels below
# the gate and balanced every other branch to that. Each gate is copied
# for every group of at most CTS_GATE_GROUP registers, split in halves
# along the longer side of their spread, and each copy stands at the
# middle of its group and drives it alone.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set groups [expr {([llength $sinks] + $size - 1) / $size}]
  set first  [expr {max(1, $groups / 2) * $size}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $size] \
                 [split_sinks [lrange $sorted $first end] $size]]
}

set block       [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lappend sinks [concat $iterm [[$iterm getInst] getLocation]]
  }
  set index 0
  foreach group [split_sinks $sinks $::env(CTS_GATE_GROUP)] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
      $gate swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      set net  [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
detailed_placement
puts "Clock: [llength $gates] gates, $copies copies of them added, all $::env(CTS_GATE_CELL)"
