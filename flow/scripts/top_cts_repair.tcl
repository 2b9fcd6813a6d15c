# ----------------------------------------------------------------------
# top_cts_repair.tcl
# Small clocks, port budgets and repair after the tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Clock roots
# ======================================================================

# The tree builder may leave a clock of a few registers on its port net
# alone. Such a net gets one buffer inside the core above its pin, so
# that every register is clocked through a tree.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    if {!$direct} continue
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set name [$net getName]
    insert_buffer -net $name -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
      -buffer_name ${name}_root -net_name ${name}_root \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu + 1.0}]]
    puts "Clock: $name drove $direct sinks without a tree, now through a buffer"
  }
}
detailed_placement

source [file join $::env(DESIGN_DIR) .. scripts top_clock_trunk.tcl]

# ======================================================================
# Port budgets and repair
# ======================================================================

# The constraints place the port delays at the mean register arrival,
# which only exists now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join $::env(DESIGN_DIR) .. scripts top_input_hold.tcl]
repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(TOP_HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
