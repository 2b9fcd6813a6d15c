# ----------------------------------------------------------------------
# flow_top.mk
# Top level: partition views, floorplan and placement
# ----------------------------------------------------------------------

TOP_DIR  = $(BUILD_DIR)/sdfec
TOP_VIEW_DIR = $(TOP_DIR)/views

# ======================================================================
# Partition views
# ======================================================================

# The views are written from the partition's placed database until its
# routed one exists (PARTITION_STAGE is one of floorplan, placed, cts,
# groute, routed and final). Views from the floorplan have the outline
# and pins, but their arcs have no wires.
PARTITION_STAGE ?= placed
TOP_VIEW_SOURCE      = $(BUILD_DIR)/chase_dec/$(PARTITION_STAGE).odb
TOP_VIEW_SCRIPTS     = flow/sdfec/partition_lef.tcl flow/sdfec/partition_timing.tcl
TOP_VIEW_CORNERS     = slow fast
TOP_VIEW_FILES       = $(TOP_VIEW_DIR)/chase_dec.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/chase_dec_$(corner).lib)

# The partition's own flow settings, with a work folder of the top's
top_view_run = $(call flow_make,chase_dec) WORK_HOME=$(BUILD_DIR)/top_flow/chase_dec \
  run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

$(TOP_VIEW_DIR)/views.stamp: $(TOP_VIEW_SOURCE) FORCE
	$(call stamp,$< $(TOP_VIEW_SCRIPTS) constraints/chase_dec_func.sdc flow/common.mk flow/chase_dec/config.mk,$(TOOL_VERSIONS) $(TOP_VIEW_CORNERS) $(PARTITION_STAGE))

# Each corner is written in a session of its own, from the partition's
# constraints without their driving cells, which would otherwise add the
# driver's delay on the clock port to every arc of the view.
$(TOP_VIEW_FILES) &: $(TOP_VIEW_DIR)/views.stamp
	@mkdir -p $(TOP_VIEW_DIR)
	grep -v '^ *set_driving_cell' constraints/chase_dec_func.sdc > $(TOP_VIEW_DIR)/chase_dec_views.sdc
	VIEW_DATABASE=$(TOP_VIEW_SOURCE) VIEW_DIR=$(TOP_VIEW_DIR) \
	  $(call top_view_run,flow/sdfec/partition_lef.tcl,partition_lef) > $(TOP_VIEW_DIR)/partition_lef.log 2>&1 \
	  || { tail -20 $(TOP_VIEW_DIR)/partition_lef.log; exit 1; }
	$(foreach corner,$(TOP_VIEW_CORNERS), \
	  VIEW_DATABASE=$(TOP_VIEW_SOURCE) VIEW_STAGE=$(PARTITION_STAGE) VIEW_DIR=$(TOP_VIEW_DIR) \
	    VIEW_SDC=$(TOP_VIEW_DIR)/chase_dec_views.sdc VIEW_CORNER=$(corner) \
	    $(call top_view_run,flow/sdfec/partition_timing.tcl,partition_timing_$(corner)) > $(TOP_VIEW_DIR)/partition_timing_$(corner).log 2>&1 \
	    || { tail -20 $(TOP_VIEW_DIR)/partition_timing_$(corner).log; exit 1; };)
	@grep -h '^Views:' $(TOP_VIEW_DIR)/partition_timing_*.log
	@ls $(TOP_VIEW_FILES) > /dev/null

.PHONY: partition-views-sdfec
partition-views-sdfec: $(TOP_VIEW_FILES)

# ======================================================================
# Floorplan
# ======================================================================

TOP_FLOORPLAN_INPUTS = $(TOP_DIR)/synth/sdfec.v $(TOP_VIEW_FILES) \
  flow/sdfec/config.mk flow/sdfec/flow.sdc constraints/sdfec_func.sdc flow/common.mk \
  flow/sdfec/plan.tcl flow/sdfec/outline.tcl flow/sdfec/pins.tcl flow/sdfec/partitions.tcl \
  flow/sdfec/post_floorplan.tcl flow/sdfec/strips.tcl flow/sdfec/pdn.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl flow/scripts/save_views.tcl tools/flow.mk

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth/sdfec.v $(TOP_VIEW_FILES) FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(NUM_CORES) $(PROJECT_DONT_USE))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call floorplan,sdfec)
	@grep -h -E '^(Plan|Outline|Partitions|Pins|Strips|Scan):' $(TOP_DIR)/flow/logs/asap7/sdfec/base/2_*.log

.PHONY: floorplan-sdfec
floorplan-sdfec: $(TOP_DIR)/floorplan.odb

# ======================================================================
# Placement
# ======================================================================

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/sdfec/place.mk flow/sdfec/lift_regions.tcl flow/sdfec/repair_place.tcl,$(TOOL_VERSIONS) $(NUM_CORES))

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
