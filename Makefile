# ----------------------------------------------------------------------
# Makefile
# Builds of the decoder partition and top level
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR := $(CURDIR)/build
RTL_FILES := rtl/gf_pkg.sv $(filter-out rtl/gf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Levels
chase_dec_BLACKBOXES :=
chase_dec_CLOCKS     := clk_core
sdfec_BLACKBOXES     := chase_dec
sdfec_CLOCKS         := clk_core clk_pm

include flow/dont_use.mk
include $(sort $(wildcard tools/*.mk))

.PHONY: FORCE
FORCE:

# A stage that fails leaves no result behind that a later run could take
.DELETE_ON_ERROR:

# ======================================================================
# Stamps
# ======================================================================

# A stage is redone when the content of its inputs changes. Each stage
# has a stamp that holds a hash of its input files and settings, and the
# stamp is rewritten, and its date moved, only when that hash changes.
# The thread count is no input: runs with other counts in the same build
# folder would otherwise redo each other's stages.
# stamp FILES SETTINGS
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/flow.mk flow/dont_use.mk

define synth_rules
$(BUILD_DIR)/$(1)/synth.stamp: FORCE
	$$(call stamp,$(SYNTH_INPUTS) constraints/$(1)_func.sdc,$(TOOL_VERSIONS) $($(1)_BLACKBOXES))

$(BUILD_DIR)/$(1)/synth/$(1).v: $(BUILD_DIR)/$(1)/synth.stamp
	$$(call synthesize,$(1))

.PHONY: synth-$(1) equiv-synth-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/synth/$(1).v

# Synthesized netlist against the RTL
equiv-synth-$(1): $(BUILD_DIR)/$(1)/synth/$(1).v
	$$(call equivalence,$(1),synth,$$<,)
endef

$(foreach level,chase_dec sdfec,$(eval $(call synth_rules,$(level))))

# ======================================================================
# Layout
# ======================================================================

FLOORPLAN_SCRIPTS = flow/scripts/outline.tcl flow/scripts/place_pins.tcl flow/scripts/scan_swap.tcl \
                    flow/scripts/tapcell.tcl flow/scripts/pdn.tcl flow/scripts/save_views.tcl
PLACE_SCRIPTS     = flow/scripts/scan_stitch.tcl
CTS_SCRIPTS       = flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl flow/scripts/report_stage.tcl
ROUTE_SCRIPTS     = flow/scripts/report_stage.tcl
VIEW_SCRIPTS_PARTITION = flow/scripts/block_lef.tcl flow/scripts/block_timing.tcl

define layout_rules
$(BUILD_DIR)/$(1)/floorplan.stamp: $(BUILD_DIR)/$(1)/synth/$(1).v FORCE
	$$(call stamp,$$< $(FLOORPLAN_SCRIPTS) $(wildcard flow/$(1)/*.tcl) flow/$(1)/flow.sdc \
	  constraints/$(1)_func.sdc flow/common.mk flow/$(1)/config.mk tools/flow.mk,$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/floorplan.odb: $(BUILD_DIR)/$(1)/floorplan.stamp
	$$(call floorplan,$(1))

$(BUILD_DIR)/$(1)/place.stamp: $(BUILD_DIR)/$(1)/floorplan.odb FORCE
	$$(call stamp,$$< $(PLACE_SCRIPTS) flow/$(1)/place.mk tools/flow.mk,$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/placed.odb: $(BUILD_DIR)/$(1)/place.stamp
	$$(call place,$(1))

$(BUILD_DIR)/$(1)/report.stamp: $(BUILD_DIR)/$(1)/placed.odb FORCE
	$$(call stamp,$$< flow/scripts/report_place.tcl,$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/reports/place_timing.txt: $(BUILD_DIR)/$(1)/report.stamp
	@mkdir -p $$(@D)
	REPORT_DIR=$(BUILD_DIR)/$(1)/reports $$(call flow_run,$(1),flow/scripts/report_place.tcl)

# Clock tree, then repair against the port budgets of the tree
$(BUILD_DIR)/$(1)/cts.stamp: $(BUILD_DIR)/$(1)/placed.odb FORCE
	$$(call stamp,$$< $(CTS_SCRIPTS) flow/$(1)/cts.mk flow/$(1)/flow.sdc constraints/$(1)_func.sdc \
	  tools/flow.mk,$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/cts.odb: $(BUILD_DIR)/$(1)/cts.stamp
	$$(call clock_tree,$(1))

# Global route, judged before the detailed route starts
$(BUILD_DIR)/$(1)/groute.stamp: $(BUILD_DIR)/$(1)/cts.odb FORCE
	$$(call stamp,$$< $(ROUTE_SCRIPTS) $(wildcard flow/$(1)/route.mk) tools/flow.mk,$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/groute.odb: $(BUILD_DIR)/$(1)/groute.stamp
	$$(call global_route,$(1))

$(BUILD_DIR)/$(1)/routed.stamp: $(BUILD_DIR)/$(1)/groute.odb FORCE
	$$(call stamp,$$< $(ROUTE_SCRIPTS) $(wildcard flow/$(1)/route.mk) tools/flow.mk,$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/routed.odb: $(BUILD_DIR)/$(1)/routed.stamp
	$$(call detail_route,$(1))

# Extraction, final database and GDS
$(BUILD_DIR)/$(1)/final.stamp: $(BUILD_DIR)/$(1)/routed.odb FORCE
	$$(call stamp,$$< $(ROUTE_SCRIPTS) tools/flow.mk,$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/final.odb: $(BUILD_DIR)/$(1)/final.stamp
	$$(call finish_layout,$(1))

# Views of the routed partition for the level above: abstract, netlist,
# GDS, and Liberty at each corner, each written in a session of its own
# from constraints without driving cells
$(BUILD_DIR)/$(1)/views.stamp: $(BUILD_DIR)/$(1)/final.odb FORCE
	$$(call stamp,$$< $(VIEW_SCRIPTS_PARTITION) constraints/$(1)_func.sdc tools/flow.mk,$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/views/$(1).lef: $(BUILD_DIR)/$(1)/views.stamp
	$$(call block_views,$(1))

# Placed netlist, with scan, against the RTL
.PHONY: equiv-place-$(1)
equiv-place-$(1): $(BUILD_DIR)/$(1)/placed.odb
	$$(call equivalence,$(1),place,$(BUILD_DIR)/$(1)/placed.v,scan)

.PHONY: floorplan-$(1) place-$(1) check-floorplan-$(1) early-$(1) picture-$(1)
floorplan-$(1): $(BUILD_DIR)/$(1)/floorplan.odb
place-$(1): $(BUILD_DIR)/$(1)/reports/place_timing.txt

.PHONY: cts-$(1) groute-$(1) route-$(1) final-$(1) views-$(1) signoff-$(1)
cts-$(1): $(BUILD_DIR)/$(1)/cts.odb
groute-$(1): $(BUILD_DIR)/$(1)/groute.odb $(BUILD_DIR)/$(1)/congestion.png
route-$(1): $(BUILD_DIR)/$(1)/routed.odb
final-$(1): $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final.png
views-$(1): $(BUILD_DIR)/$(1)/views/$(1).lef

# Pictures of the congestion around the SRAMs after global route, and
# of the routed layout, drawn by the open tool from the DEF
$(BUILD_DIR)/$(1)/congestion.png: $(BUILD_DIR)/$(1)/groute.odb flow/scripts/congestion.tcl
	@mkdir -p $(BUILD_DIR)/$(1)/reports
	PICTURE_DEF=$(BUILD_DIR)/$(1)/groute.def PICTURE_PNG=$$@ \
	  $$(call gui_run,$(1),flow/scripts/congestion.tcl) > $(BUILD_DIR)/$(1)/reports/congestion_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/reports/congestion_picture.log; exit 1; }

$(BUILD_DIR)/$(1)/final.png: $(BUILD_DIR)/$(1)/final.odb flow/scripts/picture.tcl
	@mkdir -p $(BUILD_DIR)/$(1)/reports
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/$(1)/final.def PICTURE_PNG=$$@ \
	  $$(call check_run,$(1),flow/scripts/picture.tcl) > $(BUILD_DIR)/$(1)/reports/final_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/reports/final_picture.log; exit 1; }

# A whole sign-off run of the final layout
signoff-$(1): $(BUILD_DIR)/$(1)/final.odb
	signoff run signoff/$(1).toml --out $(BUILD_DIR)/$(1)/signoff

# Constraints and taps of the placed layout, by the sign-off command
early-$(1): $(BUILD_DIR)/$(1)/placed.odb
	signoff run signoff/$(1).toml --early $(BUILD_DIR)/$(1)/placed.def

# Picture of the placed layout
picture-$(1): $(BUILD_DIR)/$(1)/placed.odb
	@mkdir -p $(BUILD_DIR)/$(1)/reports
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/$(1)/placed.def PICTURE_PNG=$(BUILD_DIR)/$(1)/reports/placed.png \
	  $$(call check_run,$(1),flow/scripts/picture.tcl)

# Floorplan and scan targets, held against the placed DEF
check-floorplan-$(1): $(BUILD_DIR)/$(1)/placed.odb
	CHECK_DEF=$(BUILD_DIR)/$(1)/placed.def $$(call check_run,$(1),scripts/check_floorplan.tcl)
endef

$(eval $(call layout_rules,chase_dec))

# The top is not placed yet: its constraints are held on the netlist
.PHONY: early-sdfec
early-sdfec: $(BUILD_DIR)/sdfec/synth/sdfec.v
	signoff run signoff/sdfec.toml --early $<

# The check must refuse a layout with cw_valid moved to the east edge
.PHONY: check-floorplan-fails
check-floorplan-fails:
	@mkdir -p $(BUILD_DIR)/chase_dec
	@if CHECK_DEF=$(CURDIR)/tests/cases/chase_dec_pin_moved.def $(call check_run,chase_dec,scripts/check_floorplan.tcl) \
	    > $(BUILD_DIR)/chase_dec/check_fails.log 2>&1; then \
	  echo "The floorplan check passed tests/cases/chase_dec_pin_moved.def"; exit 1; fi
	@grep '^FAIL' $(BUILD_DIR)/chase_dec/check_fails.log
	@grep -q '^FAIL  pin sides .*cw_valid on east, not west' $(BUILD_DIR)/chase_dec/check_fails.log \
	  || { echo "The floorplan check failed, but not on the moved pin"; exit 1; }

# The bad layout above, made from the placed partition
.PHONY: case-pin-moved
case-pin-moved: $(BUILD_DIR)/chase_dec/placed.odb
	CHECK_DEF=$(BUILD_DIR)/chase_dec/placed.def CASE_DEF=$(CURDIR)/tests/cases/chase_dec_pin_moved.def \
	  $(call check_run,chase_dec,tests/cases/chase_dec_pin_moved.tcl)

# ======================================================================
# Sign-off and hand-off
# ======================================================================

# Both levels from the RTL to GDS, the partition first because the top
# is built on its views and its sign-off report, then the command on each
# level and the project's own checks. Every step runs, and the last line
# counts the failures.
SIGNOFF_STEPS = final-chase_dec views-chase_dec signoff-chase_dec final-sdfec signoff-sdfec \
                check-targets-chase_dec check-targets-sdfec scan-sim-chase_dec scan-sim-sdfec \
                flat-timing checks-fail sim-xstate

.PHONY: signoff handoff
signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step TOP_PARTITION_VIEWS=$(BUILD_DIR)/chase_dec/views; then \
	    passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "Failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Views for chip integration: GDS, abstract, timing at each corner,
# netlist, parasitics and constraints of both levels
HANDOFF_DIR = $(BUILD_DIR)/handoff
handoff: final-chase_dec views-chase_dec final-sdfec
	@mkdir -p $(HANDOFF_DIR)/chase_dec $(HANDOFF_DIR)/sdfec
	cp $(BUILD_DIR)/chase_dec/final.gds $(BUILD_DIR)/chase_dec/final.v $(BUILD_DIR)/chase_dec/final.spef \
	   $(BUILD_DIR)/chase_dec/views/chase_dec.lef $(BUILD_DIR)/chase_dec/views/chase_dec_*.lib \
	   constraints/chase_dec_func.sdc constraints/chase_dec_shift.sdc $(HANDOFF_DIR)/chase_dec/
	cp $(BUILD_DIR)/sdfec/final.gds $(BUILD_DIR)/sdfec/final.v $(BUILD_DIR)/sdfec/final.spef \
	   constraints/sdfec_func.sdc constraints/sdfec_shift.sdc $(HANDOFF_DIR)/sdfec/
	grep -v '^ *set_driving_cell' constraints/sdfec_func.sdc > $(HANDOFF_DIR)/sdfec/sdfec_views.sdc
	BLOCK_DATABASE=$(BUILD_DIR)/sdfec/final.odb BLOCK_VIEW_DIR=$(HANDOFF_DIR)/sdfec \
	  $(call flow_run,sdfec,flow/scripts/block_lef.tcl) > $(HANDOFF_DIR)/sdfec/block_lef.log 2>&1
	$(foreach corner,$(VIEW_CORNERS_PARTITION), \
	  BLOCK_DATABASE=$(BUILD_DIR)/sdfec/final.odb BLOCK_VIEW_DIR=$(HANDOFF_DIR)/sdfec BLOCK_CORNER=$(corner) \
	    BLOCK_SDC=$(HANDOFF_DIR)/sdfec/sdfec_views.sdc BLOCK_SPEF=$(BUILD_DIR)/sdfec/final.spef \
	    $(call flow_run,sdfec,flow/scripts/block_timing.tcl) > $(HANDOFF_DIR)/sdfec/block_timing_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/sdfec/block_timing_$(corner).log; exit 1; };)
	@ls -l $(HANDOFF_DIR)/chase_dec $(HANDOFF_DIR)/sdfec

# The README's picture of the routed top, about 650 pixels wide
.PHONY: doc-picture
doc-picture: $(BUILD_DIR)/sdfec/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/sdfec/final.def PICTURE_PNG=$(CURDIR)/doc/sdfec_layout.png \
	  PICTURE_RESOLUTION=0.6 $(call check_run,sdfec,flow/scripts/picture.tcl) > $(BUILD_DIR)/sdfec/reports/doc_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/sdfec/reports/doc_picture.log; exit 1; }

# ======================================================================
# Continuous integration
# ======================================================================

# Each step runs even when an earlier one failed, so that one run shows
# every failure. Coverage and mutants join the bench from RTL freeze on.
CI_STEPS = sim-model place-chase_dec check-floorplan-chase_dec check-floorplan-fails \
           equiv-place-chase_dec early-chase_dec early-sdfec \
           function-chase_dec function-sdfec

.PHONY: ci function-chase_dec function-sdfec
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "Failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sources, bench, coverage and mutants by the sign-off command, each level
# in a folder of its own
function-chase_dec function-sdfec: function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD_DIR)/ci/$*
