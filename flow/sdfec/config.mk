# ----------------------------------------------------------------------
# config.mk
# Flow configuration of the decoder top level
# ----------------------------------------------------------------------

export DESIGN_NAME     = sdfec
export DESIGN_NICKNAME = sdfec

PROJECT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_FLOW_DIR)/common.mk

# ======================================================================
# Partition views
# ======================================================================

# Abstract, Liberty and GDS of the routed partition, one Liberty view a
# corner. The partition's own GDS holds the SRAMs as empty abstracts.
export PARTITION_MASTER = chase_dec
PARTITION_VIEW_DIR     ?= $(BUILD_DIR)/chase_dec/views
export ADDITIONAL_LEFS += $(PARTITION_VIEW_DIR)/chase_dec.lef
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEW_DIR)/chase_dec_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEW_DIR)/chase_dec_fast.lib
export ADDITIONAL_GDS   = $(PARTITION_VIEW_DIR)/chase_dec.gds
export GDS_ALLOW_EMPTY  = fake.*

# ======================================================================
# Synthesis
# ======================================================================

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/sdfec/synth/sdfec.v
export SDC_FILE            = $(PROJECT_FLOW_DIR)/sdfec/flow.sdc

# ======================================================================
# Floorplan
# ======================================================================

# Four rows of two partitions. The outline is 1.4 to 1, and the west
# strip takes the width that is left beside the partitions.
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/sdfec/outline.tcl
export TOP_ROWS          = 4
export TOP_CHANNEL       = 12.0
export TOP_MARGIN        = 16.0
export TOP_STRIP_WEST    = 15.0
export TOP_STRIP_EAST    = 8.0
export TOP_CORE_SPACE    = 1.08

# Partitions as blocks, R0, with a halo that keeps rows off their edges
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/sdfec/partitions.tcl
export MACRO_PLACE_HALO    = 0.54 0.54
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54

# Pins by lane: data on M4 on the west and east edges, the rest on M3
# on the south edge
export FOOTPRINT_TCL          = $(PROJECT_FLOW_DIR)/sdfec/pins.tcl
export TOP_PINS_LAYER_SIDE    = M4
export TOP_PINS_LAYER_FOOT    = M3
export TOP_PINS_WEST_LANES    = in_llr*
export TOP_PINS_WEST_MIDDLE   = in_valid in_start in_marker
export TOP_PINS_EAST_LANES    = out_data* out_fail*
export TOP_PINS_EAST_MIDDLE   = out_valid out_start
export TOP_PINS_CONTROL_SPAN  = 1.5
export TOP_PINS_CLOCK         = clk_core
export TOP_PINS_SOUTH_WEST    = scan_in* scan_en rst_core_n
export TOP_PINS_SOUTH_EAST    = clk_pm rst_pm_n pm_req pm_ready pm_valid pm_last pm_data* scan_out*
export TOP_PINS_FOOT_PITCH    = 1.08

# Scan cells, then the lane registers and their logic held to the strips
export POST_FLOORPLAN_TCL        = $(PROJECT_FLOW_DIR)/sdfec/post_floorplan.tcl
export TOP_STRIP_NEIGHBOUR_PINS  = 8
export TOP_STRIP_ROUNDS          = 4
export TOP_SOUTH_REGION_WIDTH    = 80.0

# Taps and power grid
export TAPCELL_TCL = $(PROJECT_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL     = $(PROJECT_FLOW_DIR)/sdfec/pdn.tcl

include $(PROJECT_FLOW_DIR)/sdfec/place.mk
include $(PROJECT_FLOW_DIR)/sdfec/cts.mk
include $(PROJECT_FLOW_DIR)/sdfec/route.mk
include $(PROJECT_FLOW_DIR)/sdfec/final.mk

# Settings of a speed grade
ifneq ($(GRADE),)
include $(PROJECT_FLOW_DIR)/sdfec/grade_$(GRADE).mk
endif
