# ----------------------------------------------------------------------
# config.mk
# Flow configuration of the Chase decoder partition
# ----------------------------------------------------------------------

export DESIGN_NAME     = chase_dec
export DESIGN_NICKNAME = chase_dec

PROJECT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_FLOW_DIR)/common.mk

# ======================================================================
# Synthesis
# ======================================================================

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/chase_dec/synth/chase_dec.v
export SDC_FILE            = $(PROJECT_FLOW_DIR)/chase_dec/flow.sdc

# ======================================================================
# Macros
# ======================================================================

# The fakeregfile has no layout of its own, only its abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ======================================================================
# Floorplan
# ======================================================================

# Outline at 48% utilization of the synthesized cells and SRAMs, three
# tall to ten wide
export FLOORPLAN_UTILIZATION = 48
export FLOORPLAN_ASPECT      = 0.3
export FLOORPLAN_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL     = $(PROJECT_FLOW_DIR)/scripts/outline.tcl

# Pins by port name, clock at the middle of the south edge
export FOOTPRINT_TCL   = $(PROJECT_FLOW_DIR)/scripts/place_pins.tcl
export PINS_WEST       = cw_*
export PINS_EAST       = dec_*
export PINS_SOUTH      = clk_core rst_core_n scan_*
export PINS_CLOCK      = clk_core
export PINS_LAYER_SIDE = M4
export PINS_LAYER_FOOT = M5

# Scan cells replace the flip-flops before placement
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/scripts/scan_swap.tcl

# SRAMs in two facing pairs along the north edge, between the input and
# LRP search in the west and the lookups in the east. Over an SRAM only
# M6 runs east to west, so the second pair stands west of the lookup
# multiplexers, the densest horizontal wiring of the partition.
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/chase_dec/macro_place.tcl
export MACRO_PAIR_CENTRES  = 0.35 0.59
export MACRO_PAIR_COLUMN   = 12.0
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0

# Gcell pitch of the global router (the routed DEF's GCELLGRID), on
# which the SRAM pin edges are placed
export MACRO_GCELL_PITCH   = 0.57

# Routing layers of the partition
export MAX_ROUTING_LAYER = M6

# Taps and power grid
export TAPCELL_TCL = $(PROJECT_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL     = $(PROJECT_FLOW_DIR)/scripts/pdn.tcl

include $(PROJECT_FLOW_DIR)/chase_dec/place.mk
include $(PROJECT_FLOW_DIR)/chase_dec/cts.mk
include $(PROJECT_FLOW_DIR)/chase_dec/route.mk
include $(PROJECT_FLOW_DIR)/chase_dec/final.mk

# Settings of a speed grade
ifneq ($(GRADE),)
include $(PROJECT_FLOW_DIR)/chase_dec/grade_$(GRADE).mk
endif
