# ----------------------------------------------------------------------
# cts_prepare.tcl
# Clock wire values and SRAM clock pins set aside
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
