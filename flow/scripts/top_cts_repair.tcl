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

# The tree is built with its wires priced on M5. For the trunk's line-up
# and the repairs after it, the clock wires are priced on the layer whose
# estimate comes nearest the extracted arrivals: on the routed release 1.3
# layout at FF, M5 read the register tree 49 to 57 ps later than
# extraction and the trunk 9 ps later, M7 12 ps and 0 ps
# (runs/r15_hold_cells.rst). The flow then judged the paths between the
# partitions and the top's registers about 45 ps apart from sign-off.
set_wire_rc -clock -layer $::env(TOP_REPAIR_CLOCK_LAYER)
source [file join $::env(DESIGN_DIR) .. scripts top_clock_trunk.tcl]
if {[info exists ::env(EARLY_CLOCK_REGISTERS)] && $::env(EARLY_CLOCK_REGISTERS) ne ""} {
  source [file join $::env(DESIGN_DIR) .. scripts early_clock.tcl]
}
source [file join $::env(DESIGN_DIR) .. scripts scan_reorder.tcl]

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
# Setup first with buffers, then hold with the delay cells freed
source [file join $::env(DESIGN_DIR) .. scripts delay_cells.tcl]
repair_timing_helper -setup
with_delay_cells {
  repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(TOP_HOLD_REPAIR_ARGS)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
