# ----------------------------------------------------------------------
# targets_faults.tcl
# Partition layout with a turned SRAM and excess SLVT
# ----------------------------------------------------------------------

# Made from the built partition layout. The west SRAM of the west pair
# is turned from MY to R0, and every second logic cell that has an SLVT
# twin of the same size takes it, which lifts the SLVT share well over
# a quarter of the cells.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_DEF_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] 0]
$west setPlacementStatus PLACED
$west setOrient R0
puts "Case: [$west getName] turned to R0"

set swapped 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|SDFH|DFF|ICG)} [$master getName]]} continue
  if {[incr count] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
  $inst swapMaster $twin
  incr swapped
}
puts "Case: $swapped cells moved to SLVT"

write_def $::env(CASE_DEF_OUT)
