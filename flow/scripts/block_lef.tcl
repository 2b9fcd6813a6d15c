# ----------------------------------------------------------------------
# block_lef.tcl
# LEF abstract of the routed partition
# ----------------------------------------------------------------------

read_db $::env(BLOCK_DATABASE)

# Every layer that the partition routes on is closed over its outline,
# so the level above crosses it on M7 alone.
write_abstract_lef -bloat_occupied_layers $::env(BLOCK_VIEW_DIR)/$::env(DESIGN_NAME).lef
