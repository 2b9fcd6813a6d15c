# ----------------------------------------------------------------------
# flow_top.mk
# Top level: partition views, layout stages and sign-off
# ----------------------------------------------------------------------

TOP_DIR = $(BUILD_DIR)/sdfec

# ======================================================================
# Partition views
# ======================================================================

# The top is built on the views of the routed partition, which its own
# flow writes (views-chase_dec). The top's stamps hash them but do not
# depend on them, so that no top target rebuilds the partition.
PARTITION_VIEW_DIR   ?= $(BUILD_DIR)/chase_dec/views
PARTITION_VIEW_FILES  = $(PARTITION_VIEW_DIR)/chase_dec.lef \
                        $(foreach corner,slow fast,$(PARTITION_VIEW_DIR)/chase_dec_$(corner).lib)
PARTITION_GDS         = $(PARTITION_VIEW_DIR)/chase_dec.gds
export PARTITION_VIEW_DIR

# Early views, before the partition is routed: written from one of its
# saved stages into build/sdfec/views, and used with
# PARTITION_VIEW_DIR=$(BUILD_DIR)/sdfec/views. Views from the floorplan
# have the outline and pins, but their arcs have no wires.
PARTITION_STAGE ?= placed
EARLY_VIEW_DIR     = $(TOP_DIR)/views
EARLY_VIEW_SOURCE  = $(BUILD_DIR)/chase_dec/$(PARTITION_STAGE).odb
EARLY_VIEW_SCRIPTS = flow/sdfec/partition_lef.tcl flow/sdfec/partition_timing.tcl flow/scripts/via_resistance.tcl
EARLY_VIEW_CORNERS = slow fast
EARLY_VIEW_FILES   = $(EARLY_VIEW_DIR)/chase_dec.lef $(foreach corner,$(EARLY_VIEW_CORNERS),$(EARLY_VIEW_DIR)/chase_dec_$(corner).lib)

# The partition's own flow settings, with a work folder of the top's
top_view_run = $(call flow_make,chase_dec) WORK_HOME=$(BUILD_DIR)/top_flow/chase_dec \
  run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

$(EARLY_VIEW_DIR)/views.stamp: $(EARLY_VIEW_SOURCE) FORCE
	$(call stamp,$< $(EARLY_VIEW_SCRIPTS) constraints/chase_dec_func.sdc flow/common.mk flow/chase_dec/config.mk $(GRADE_SDC),$(TOOL_VERSIONS) $(EARLY_VIEW_CORNERS) $(PARTITION_STAGE))

# Each corner is written in a session of its own, from the partition's
# constraints without their driving cells, which would add the driver's
# delay on the clock port to every arc. The derates stay: the model
# writer leaves them out of the delay arcs, which the top derates, and
# keeps them in the setup and hold arcs, which it does not.
$(EARLY_VIEW_FILES) &: $(EARLY_VIEW_DIR)/views.stamp
	@mkdir -p $(EARLY_VIEW_DIR)
	cat $(GRADE_SDC) /dev/null > $(EARLY_VIEW_DIR)/chase_dec_views.sdc
	grep -v '^ *set_driving_cell' constraints/chase_dec_func.sdc >> $(EARLY_VIEW_DIR)/chase_dec_views.sdc
	VIEW_DATABASE=$(EARLY_VIEW_SOURCE) VIEW_DIR=$(EARLY_VIEW_DIR) \
	  $(call top_view_run,flow/sdfec/partition_lef.tcl,partition_lef) > $(EARLY_VIEW_DIR)/partition_lef.log 2>&1 \
	  || { tail -20 $(EARLY_VIEW_DIR)/partition_lef.log; exit 1; }
	$(foreach corner,$(EARLY_VIEW_CORNERS), \
	  VIEW_DATABASE=$(EARLY_VIEW_SOURCE) VIEW_STAGE=$(PARTITION_STAGE) VIEW_DIR=$(EARLY_VIEW_DIR) \
	    VIEW_SDC=$(EARLY_VIEW_DIR)/chase_dec_views.sdc VIEW_CORNER=$(corner) \
	    $(call top_view_run,flow/sdfec/partition_timing.tcl,partition_timing_$(corner)) > $(EARLY_VIEW_DIR)/partition_timing_$(corner).log 2>&1 \
	    || { tail -20 $(EARLY_VIEW_DIR)/partition_timing_$(corner).log; exit 1; };)
	@grep -h '^Views:' $(EARLY_VIEW_DIR)/partition_timing_*.log
	@ls $(EARLY_VIEW_FILES) > /dev/null

.PHONY: partition-views-sdfec
partition-views-sdfec: $(EARLY_VIEW_FILES)

# ======================================================================
# Floorplan
# ======================================================================

TOP_FLOORPLAN_INPUTS = $(TOP_DIR)/synth/sdfec.v $(PARTITION_VIEW_FILES) \
  flow/sdfec/config.mk flow/sdfec/flow.sdc constraints/sdfec_func.sdc flow/common.mk \
  flow/sdfec/plan.tcl flow/sdfec/outline.tcl flow/sdfec/pins.tcl flow/sdfec/pin_order.tcl flow/sdfec/partitions.tcl \
  flow/sdfec/post_floorplan.tcl flow/sdfec/strips.tcl flow/sdfec/pdn.tcl $(GRADE_SDC) $(GRADE_FLOW_FILES) \
  flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl flow/scripts/save_views.tcl tools/flow.mk

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth/sdfec.v FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(NUM_CORES) $(GRADE_LAYOUT_DONT_USE))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call floorplan,sdfec)
	@grep -h -E '^(Plan|Outline|Partitions|Pins|Strips|Scan):' $(TOP_DIR)/flow/logs/asap7/sdfec/base/2_*.log

.PHONY: floorplan-sdfec
floorplan-sdfec: $(TOP_DIR)/floorplan.odb

# ======================================================================
# Placement
# ======================================================================

TOP_PLACE_SCRIPTS = flow/sdfec/post_global_place.tcl flow/sdfec/lift_regions.tcl flow/sdfec/repair_place.tcl \
                    flow/scripts/top_scan_stitch.tcl flow/scripts/top_scan_enable.tcl \
                    flow/scripts/top_port_buffers.tcl

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/sdfec/place.mk $(TOP_PLACE_SCRIPTS) $(GRADE_FLOW_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.stamp
	$(call place,sdfec)

# Pictures of the placement, drawn by the open tool from the DEF, then
# placed timing at the slow corner and the congestion of the channels
$(TOP_DIR)/report.stamp: $(TOP_DIR)/placed.odb FORCE
	$(call stamp,$< flow/sdfec/report_place.tcl flow/sdfec/picture.tcl flow/sdfec/plan.tcl,$(TOOL_VERSIONS))

# The reports stay behind when a check in them fails, and only a run
# that passes leaves place.ok.
$(TOP_DIR)/reports/place.ok: $(TOP_DIR)/report.stamp
	@mkdir -p $(@D)
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/placed.def PICTURE_DIR=$(TOP_DIR) \
	  $(call check_run,sdfec,flow/sdfec/picture.tcl) > $(TOP_DIR)/reports/picture.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/picture.log; exit 1; }
	REPORT_DIR=$(TOP_DIR)/reports $(call flow_run,sdfec,flow/sdfec/report_place.tcl) > $(TOP_DIR)/reports/report_place.log 2>&1 \
	  || { grep -v '^\(read\|\[WARNING STA\)' $(TOP_DIR)/reports/report_place.log | tail -60; exit 1; }
	@cat $(TOP_DIR)/reports/place_summary.txt
	@touch $@

.PHONY: place-sdfec
place-sdfec: $(TOP_DIR)/reports/place.ok

# ======================================================================
# Tool settings of the top
# ======================================================================

# The hold repair pads ends that meet the margin narrowly further, by
# default. At the top that was thousands of delay cells a stage beyond
# the margin, so it repairs the ends that miss the margin alone.
export TOP_HOLD_REPAIR_ARGS = -hold_missed_only

# The router's own repair buffers nets against crosstalk, which no limit
# asks for. On the partitions' inputs and the wires over them it filled
# a top with buffers until global route overflowed, so it is off here.
TOP_TARGETS = $(TOP_DIR)/placed.odb $(TOP_DIR)/cts.odb $(TOP_DIR)/groute.odb $(TOP_DIR)/routed.odb $(TOP_DIR)/final.odb
$(TOP_TARGETS): export PNR_AIM_PARTS = -noise_cures 0

# top_report RESULT WIRES NAME: timing, clock tree and cells of a saved
# stage in build/sdfec/reports
define top_report
	@mkdir -p $(TOP_DIR)/reports
	REPORT_DIR=$(TOP_DIR)/reports REPORT_STAGE=$(1) REPORT_WIRES=$(2) REPORT_NAME=$(3) \
	  $(call flow_run,sdfec,flow/scripts/top_report_stage.tcl) > $(TOP_DIR)/reports/$(3)_report.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/$(3)_report.log; exit 1; }
	@cat $(TOP_DIR)/reports/$(3)_summary.txt
endef

TOP_REPORT_SCRIPTS = flow/scripts/top_report_stage.tcl flow/scripts/via_resistance.tcl

# ======================================================================
# Clock tree
# ======================================================================

TOP_CTS_SCRIPTS = flow/sdfec/cts.mk flow/scripts/top_cts_prepare.tcl flow/scripts/top_clock_trunk.tcl flow/scripts/top_input_hold.tcl \
                  flow/scripts/top_cts_repair.tcl flow/scripts/scan_reorder.tcl flow/scripts/early_clock.tcl flow/scripts/delay_cells.tcl \
                  flow/sdfec/flow.sdc constraints/sdfec_func.sdc $(TOP_REPORT_SCRIPTS) $(GRADE_SDC) $(GRADE_FLOW_FILES)

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.odb FORCE
	$(call stamp,$< $(TOP_CTS_SCRIPTS) tools/flow_top.mk,$(TOOL_VERSIONS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call flow_make,sdfec) clean_cts > /dev/null
	$(call restore_stage,sdfec,placed,3_place)
	$(call flow_make,sdfec) do-cts
	$(call save_stage,sdfec,4_cts,cts)
	$(call top_report,4_cts,placement,cts)

.PHONY: cts-sdfec
cts-sdfec: $(TOP_DIR)/cts.odb

# ======================================================================
# Routing
# ======================================================================

TOP_ROUTE_SCRIPTS = flow/sdfec/route.mk flow/scripts/groute_prepare.tcl $(TOP_REPORT_SCRIPTS) $(GRADE_FLOW_FILES)

# Global route, judged with its congestion picture before the detailed
# route starts
$(TOP_DIR)/groute.stamp: $(TOP_DIR)/cts.odb FORCE
	$(call stamp,$< $(TOP_ROUTE_SCRIPTS) tools/flow_top.mk,$(TOOL_VERSIONS))

$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.stamp
	$(call flow_make,sdfec) clean_route > /dev/null
	$(call restore_stage,sdfec,cts,4_cts)
	$(call flow_make,sdfec) do-5_1_grt
	$(call save_stage,sdfec,5_1_grt,groute)
	$(call top_report,5_1_grt,global_routing,groute)

$(TOP_DIR)/congestion.png: $(TOP_DIR)/groute.odb flow/scripts/congestion.tcl
	PICTURE_DEF=$(TOP_DIR)/groute.def PICTURE_PNG=$@ \
	  $(call gui_run,sdfec,flow/scripts/congestion.tcl) > $(TOP_DIR)/reports/congestion_picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/reports/congestion_picture.log; exit 1; }

$(TOP_DIR)/routed.stamp: $(TOP_DIR)/groute.odb FORCE
	$(call stamp,$< $(TOP_ROUTE_SCRIPTS) tools/flow_top.mk,$(TOOL_VERSIONS))

$(TOP_DIR)/routed.odb: $(TOP_DIR)/routed.stamp
	rm -f $(call flow_results,sdfec)/5_2_* $(call flow_results,sdfec)/5_3_* $(call flow_results,sdfec)/5_route.*
	$(call restore_stage,sdfec,groute,5_1_grt)
	$(call flow_make,sdfec) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_stage,sdfec,5_route,routed)
	$(call top_report,5_route,extraction,routed)

.PHONY: groute-sdfec route-sdfec
groute-sdfec: $(TOP_DIR)/groute.odb $(TOP_DIR)/congestion.png
route-sdfec: $(TOP_DIR)/routed.odb

# ======================================================================
# Final layout
# ======================================================================

# Extraction, final database, netlist, and the GDS merged with the
# partition's
$(TOP_DIR)/final.stamp: $(TOP_DIR)/$(FINAL_SOURCE).odb FORCE
	$(call stamp,$< $(PARTITION_GDS) $(TOP_ROUTE_SCRIPTS) $(FINAL_SCRIPTS) flow/sdfec/final.mk tools/flow_top.mk,$(TOOL_VERSIONS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$(call flow_make,sdfec) clean_finish > /dev/null
	$(call restore_stage,sdfec,$(FINAL_SOURCE),5_route)
	$(call flow_make,sdfec) do-finish do-gds
	$(call save_stage,sdfec,6_final,final)
	cp $(call flow_results,sdfec)/6_final.gds $(TOP_DIR)/final.gds
	cp $(call flow_results,sdfec)/6_final.spef $(TOP_DIR)/final.spef
	cp $(call flow_results,sdfec)/6_final.v $(TOP_DIR)/final.v
	$(call top_report,6_final,extraction,final)

$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ \
	  $(call check_run,sdfec,flow/scripts/picture.tcl) > $(TOP_DIR)/reports/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/reports/final_picture.log; exit 1; }

.PHONY: final-sdfec
final-sdfec: $(TOP_DIR)/final.odb $(TOP_DIR)/final.png

# ======================================================================
# Sign-off
# ======================================================================

# A whole run of the final layout, after the partition's own
.PHONY: signoff-sdfec early-placed-sdfec
signoff-sdfec: $(TOP_DIR)/final.odb
	signoff run $(call signoff_config,sdfec) $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) --out $(TOP_DIR)/signoff

# Constraints and taps of the placed layout
early-placed-sdfec: $(TOP_DIR)/placed.odb
	signoff run $(call signoff_config,sdfec) --early $(TOP_DIR)/placed.def --out $(TOP_DIR)/early
