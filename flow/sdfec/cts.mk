# ----------------------------------------------------------------------
# cts.mk
# Clock tree settings of the decoder top level
# ----------------------------------------------------------------------

# ======================================================================
# Tree
# ======================================================================

# BUFx12 in SLVT throughout, with clock wires priced on M5. The tree
# builder sees the top's registers and clock gates alone, and builds
# without regard to the data paths and with a skew bound, because every
# port register must stay near the mean arrival.
export CTS_CLOCK_LAYER = M5
export TOP_REPAIR_CLOCK_LAYER = M7
export CTS_ARGS        = -buf_list BUFx12_ASAP7_75t_SL -max_skew 20 -max_slew 60 -no_timing \
                         -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL     = $(PROJECT_FLOW_DIR)/scripts/top_cts_prepare.tcl

# The partitions' clock pins hang on a trunk of BUFx12 cells built by
# script after the tree, with each row buffer 4 um below its pins. The
# earlier of the register tree and the trunk is then delayed at its
# root, a buffer at a time, until the top's registers meet the
# partitions' registers at FF.
export TOP_TRUNK_CORNER     = fast
export TOP_TRUNK_BUFFER     = BUFx12_ASAP7_75t_SL
export TOP_TRUNK_ROOT_Y     = 4.0
export TOP_TRUNK_BELOW_PIN  = 4.0
export TOP_TRUNK_DELAY_STEP = 14.0
export TOP_TRUNK_DELAY_MOST = 16

# A clock net that the tree builder leaves without a buffer is given one
export CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L

# ======================================================================
# Repair after the tree
# ======================================================================

# The port budgets count from the mean register arrival, so the
# constraints are read again once the tree stands, and only then is
# timing repaired at SS and FF.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_FLOW_DIR)/scripts/top_cts_repair.tcl
export LAYOUT_SDC_FILE        = $(PROJECT_FLOW_DIR)/sdfec/flow.sdc

# Setup margin for the kit update. The hold margin keeps the 6 ps for
# flat timing and 6 ps for routing and extraction: with 10 ps, sign-off
# read 5.4 and 5.9 ps at FF on scan paths of the input registers, and
# the flow itself 3 to 5 ps less after detailed routing than at global
# route.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 12

# Every in_ bit needs a hold cell: its input delay is 0 from the mean
# register arrival, and the 5% derates on that arrival open 40 to 60 ps
# at SS and FF. Each input register gets one delay cell, the smallest of
# these that meets hold, before the repair, which pads what is left.
export TOP_INPUT_HOLD_PORTS = in_*
export TOP_INPUT_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_BUFFER_PERCENT  = 60
