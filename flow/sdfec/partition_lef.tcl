# ----------------------------------------------------------------------
# partition_lef.tcl
# LEF abstract of the partition
# ----------------------------------------------------------------------

read_db $::env(VIEW_DATABASE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# Every routing layer of the partition is closed over its outline, also
# where a placed database has no wires on it yet, so that the top crosses
# the partition on M7 alone. The obstructions live in this session only.
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_layer} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/chase_dec.lef
