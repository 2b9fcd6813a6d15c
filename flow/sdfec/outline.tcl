# ----------------------------------------------------------------------
# outline.tcl
# Top die and core from the partition size
# ----------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) plan.tcl]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
set ::env(CORE_AREA) [join [lmap coord $core_box { format %.3f [expr {double($coord) / $dbu}] }]]

puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
