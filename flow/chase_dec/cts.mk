# ----------------------------------------------------------------------
# cts.mk
# Clock tree settings of the Chase decoder partition
# ----------------------------------------------------------------------

# ======================================================================
# Tree
# ======================================================================

# LVT buffers, with clock wires priced on M5. The skew bound keeps the
# port registers near the mean arrival, which the tree builder would
# otherwise spend on data paths. BUFx16f and BUFx24 serve the upper
# levels, whose nets span up to 160 um.
export CTS_CLOCK_LAYER = M5
export CTS_ARGS        = -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                         -max_skew 20 -max_slew 60 -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL     = $(PROJECT_FLOW_DIR)/scripts/cts_prepare.tcl

# Each clock gate gets a copy for every 20 registers, beside them. ICGx4
# drives 20 clock pins within the slew bound, where ICGx1 needs a buffer.
export CTS_GATE_GROUP = 20
export CTS_GATE_CELL  = ICGx4_ASAP7_75t_L

# The SRAM clock pins leave the clock net for the tree builder, and each
# SRAM gets its own buffer on the register tree next to it afterwards.
export MACRO_CLOCK_PINS       = wclk rclk
export MACRO_CLOCK_BUFFER     = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_ABOVE_LEAF = 2

# ======================================================================
# Repair after the tree
# ======================================================================

# The port budgets count from the mean register arrival, so the
# constraints are read again once the tree stands, and only then is
# timing repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_FLOW_DIR)/scripts/cts_repair.tcl
export LAYOUT_SDC_FILE        = $(PROJECT_FLOW_DIR)/chase_dec/flow.sdc

# Setup margin for the kit update, hold margin for flat timing at the
# top. Sign-off read hold at FF 0.6 ps below the flow's own figure in run
# P9a (+5.7 against +6.3 ps, on a scan input), so the repair keeps 1 ps
# more than the 6 ps that the partition must hold.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 7
