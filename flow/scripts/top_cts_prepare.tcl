# ----------------------------------------------------------------------
# top_cts_prepare.tcl
# Clock wire values and the partitions off the tree
# ----------------------------------------------------------------------

set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# The partitions' clock pins get a trunk of their own after the tree,
# so the tree builder sees the top's registers and clock gates alone
set block [ord::get_db_block]
set parted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  set iterm [$inst findITerm clk_core]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr parted
  }
}
puts "Clock: $parted partition clock pins taken off the clock net"

