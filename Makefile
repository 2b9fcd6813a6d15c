# ----------------------------------------------------------------------
# Makefile
# Builds of the decoder partition and top level
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR := $(CURDIR)/build$(if $(GRADE),/$(GRADE))

# The routed layouts go through a closure ECO before the final stage
FINAL_SOURCE := closed

# Cores of each sign-off run. Three top-level sign-off runs side by side
# at the command's default took the machine's 47 GB, and two were killed.
SIGNOFF_THREADS ?= 4

RTL_FILES := rtl/gf_pkg.sv $(filter-out rtl/gf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Levels
chase_dec_BLACKBOXES :=
chase_dec_CLOCKS     := clk_core
sdfec_BLACKBOXES     := chase_dec
sdfec_CLOCKS         := clk_core clk_pm

include flow/dont_use.mk
include $(sort $(wildcard tools/*.mk))
include flow/kit.mk
include flow/eco.mk
include flow/grade.mk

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
# folder would otherwise redo each other's stages. Sign-off steps that run
# side by side can hash the same stamp, so each hash has a file of its own.
# stamp FILES SETTINGS
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "Inputs of $(@F) changed"; fi
endef

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/flow.mk flow/dont_use.mk $(GRADE_SDC) $(GRADE_KIT_FILES)

define synth_rules
$(BUILD_DIR)/$(1)/synth.stamp: $(GRADE_KIT_FILES) FORCE
	$$(call stamp,$(SYNTH_INPUTS) constraints/$(1)_func.sdc,$(TOOL_VERSIONS) $($(1)_BLACKBOXES)$(if $(GRADE), grade $(GRADE)))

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
CTS_SCRIPTS       = flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl flow/scripts/scan_reorder.tcl flow/scripts/early_clock.tcl flow/scripts/report_stage.tcl \
                    flow/scripts/delay_cells.tcl flow/scripts/via_resistance.tcl
ROUTE_SCRIPTS     = flow/scripts/groute_prepare.tcl flow/scripts/report_stage.tcl flow/scripts/via_resistance.tcl
# Final extraction of either level
FINAL_SCRIPTS     = flow/scripts/via_resistance.tcl flow/scripts/top_mesh_rc.tcl
VIEW_SCRIPTS_PARTITION = flow/scripts/block_lef.tcl flow/scripts/block_timing.tcl

define layout_rules
$(BUILD_DIR)/$(1)/floorplan.stamp: $(BUILD_DIR)/$(1)/synth/$(1).v FORCE
	$$(call stamp,$$< $(FLOORPLAN_SCRIPTS) $(wildcard flow/$(1)/*.tcl) flow/$(1)/flow.sdc \
	  constraints/$(1)_func.sdc flow/common.mk flow/$(1)/config.mk tools/flow.mk $(GRADE_SDC) $(GRADE_FLOW_FILES),$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/floorplan.odb: $(BUILD_DIR)/$(1)/floorplan.stamp
	$$(call floorplan,$(1))

$(BUILD_DIR)/$(1)/place.stamp: $(BUILD_DIR)/$(1)/floorplan.odb FORCE
	$$(call stamp,$$< $(PLACE_SCRIPTS) flow/$(1)/place.mk tools/flow.mk $(GRADE_FLOW_FILES),$(TOOL_VERSIONS))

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
	  tools/flow.mk $(GRADE_SDC) $(GRADE_FLOW_FILES),$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/cts.odb: $(BUILD_DIR)/$(1)/cts.stamp
	$$(call clock_tree,$(1))

# Global route, judged before the detailed route starts
$(BUILD_DIR)/$(1)/groute.stamp: $(BUILD_DIR)/$(1)/cts.odb FORCE
	$$(call stamp,$$< $(ROUTE_SCRIPTS) $(wildcard flow/$(1)/route.mk) tools/flow.mk $(GRADE_FLOW_FILES),$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/groute.odb: $(BUILD_DIR)/$(1)/groute.stamp
	$$(call global_route,$(1))

$(BUILD_DIR)/$(1)/routed.stamp: $(BUILD_DIR)/$(1)/groute.odb FORCE
	$$(call stamp,$$< $(ROUTE_SCRIPTS) $(wildcard flow/$(1)/route.mk) tools/flow.mk $(GRADE_FLOW_FILES),$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/routed.odb: $(BUILD_DIR)/$(1)/routed.stamp
	$$(call detail_route,$(1))

# Extraction, final database and GDS
$(BUILD_DIR)/$(1)/final.stamp: $(BUILD_DIR)/$(1)/$(FINAL_SOURCE).odb FORCE
	$$(call stamp,$$< $(ROUTE_SCRIPTS) $(FINAL_SCRIPTS) flow/$(1)/final.mk tools/flow.mk,$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)/final.odb: $(BUILD_DIR)/$(1)/final.stamp
	$$(call finish_layout,$(1))

# Views of the routed partition for the level above: abstract, netlist,
# GDS, and Liberty at each corner, each written in a session of its own
# from constraints without driving cells
$(BUILD_DIR)/$(1)/views.stamp: $(BUILD_DIR)/$(1)/final.odb FORCE
	$$(call stamp,$$< $(VIEW_SCRIPTS_PARTITION) constraints/$(1)_func.sdc tools/flow.mk $(GRADE_SDC),$(TOOL_VERSIONS))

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
	signoff run $(call signoff_config,$(1)) $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/$(1)/signoff

# Constraints and taps of the placed layout, by the sign-off command
early-$(1): $(BUILD_DIR)/$(1)/placed.odb
	signoff run $(call signoff_config,$(1)) --early $(BUILD_DIR)/$(1)/placed.def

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
	signoff run $(call signoff_config,sdfec) --early $<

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

# Both levels from the RTL to GDS, frozen and after the kit update, the
# command on each, and the project's own checks. A step starts once the
# steps that it needs have ended, so that independent steps run side by
# side. Every step runs even where one before it failed, each with a log
# of its own, and the last line counts the failures. The own checks read
# the final layouts, whatever the dates of the stages before them. Within a
# step the flow's stages run one after the other, since they are make
# targets of the flow that do not name each other.
STEP_DIR = $(BUILD_DIR)/steps

SIGNOFF_FROZEN = final-chase_dec views-chase_dec final-sdfec signoff-chase_dec signoff-sdfec
CHECKS_FROZEN  = check-targets-chase_dec check-targets-sdfec scan-sim-chase_dec scan-sim-sdfec \
                 flat-timing checks-fail sim-xstate
SIGNOFF_ECO    = kit-update eco-chase_dec views-chase_dec_eco eco-sdfec equiv-eco-chase_dec equiv-eco-sdfec \
                 signoff-chase_dec_eco signoff-sdfec_eco
CHECKS_ECO     = check-barred-fails check-macros-fails equiv-eco-fails check-barred-chase_dec_eco check-barred-sdfec_eco check-macros-chase_dec_eco \
                 check-macros-sdfec_eco check-targets-chase_dec_eco check-targets-sdfec_eco \
                 scan-sim-chase_dec_eco scan-sim-sdfec_eco flat-timing-eco
SIGNOFF_GRADE  = final-chase_dec-1100 views-chase_dec-1100 final-sdfec-1100 signoff-chase_dec-1100 signoff-sdfec-1100
CHECKS_GRADE   = check-targets-chase_dec-1100 check-targets-sdfec-1100 scan-sim-chase_dec-1100 scan-sim-sdfec-1100 \
                 flat-timing-1100 sim-xstate-1100 check-barred-chase_dec-1100 check-barred-sdfec-1100 \
                 check-macros-chase_dec-1100 check-macros-sdfec-1100
SIGNOFF_STEPS  = $(SIGNOFF_FROZEN) $(CHECKS_FROZEN) $(SIGNOFF_ECO) $(CHECKS_ECO) $(SIGNOFF_GRADE) $(CHECKS_GRADE) handoff

# Order of the steps
step = $(STEP_DIR)/$(1).done
$(call step,views-chase_dec):        $(call step,final-chase_dec)
$(call step,final-sdfec):            $(call step,views-chase_dec)
$(call step,signoff-chase_dec):      $(call step,final-chase_dec)
$(call step,signoff-sdfec):          $(call step,final-sdfec) $(call step,signoff-chase_dec)
$(call step,eco-chase_dec):          $(call step,final-chase_dec) $(call step,kit-update)
$(call step,views-chase_dec_eco):    $(call step,eco-chase_dec)
$(call step,eco-sdfec):              $(call step,final-sdfec) $(call step,views-chase_dec_eco)
$(call step,equiv-eco-chase_dec):    $(call step,eco-chase_dec)
$(call step,equiv-eco-sdfec):        $(call step,eco-sdfec) $(call step,equiv-eco-chase_dec)
$(call step,signoff-chase_dec_eco):  $(call step,views-chase_dec_eco)
$(call step,signoff-sdfec_eco):      $(call step,eco-sdfec) $(call step,signoff-chase_dec_eco)
$(call step,views-chase_dec-1100):   $(call step,final-chase_dec-1100)
$(call step,final-sdfec-1100):       $(call step,views-chase_dec-1100)
$(call step,signoff-chase_dec-1100): $(call step,final-chase_dec-1100) $(call step,final-chase_dec)
$(call step,signoff-sdfec-1100):     $(call step,final-sdfec-1100) $(call step,signoff-chase_dec-1100) $(call step,final-sdfec)
$(call step,handoff):                $(foreach name,$(filter signoff-%,$(SIGNOFF_FROZEN) $(SIGNOFF_ECO) $(SIGNOFF_GRADE)),$(call step,$(name)))

# Own checks one after the other, once their level is built
$(call step,$(firstword $(CHECKS_FROZEN))): $(call step,final-sdfec)
$(call step,$(firstword $(CHECKS_ECO))):    $(call step,eco-sdfec)
$(call step,$(firstword $(CHECKS_GRADE))):  $(call step,final-sdfec-1100) $(call step,final-sdfec)
$(foreach list,CHECKS_FROZEN CHECKS_ECO CHECKS_GRADE,$(foreach index,$(wordlist 2,$(words $($(list))),$(shell seq $(words $($(list))))), \
  $(eval $(call step,$(word $(index),$($(list)))): $(call step,$(word $(shell expr $(index) - 1),$($(list)))))))

$(STEP_DIR)/%.done:
	@mkdir -p $(@D)
	@echo "==== $* started at $$(date -u +%H:%M:%S)"
	@if $(MAKE) -j 1 --no-print-directory $* SIGNOFF_RECORD=--record CHECK_STAGE=final \
	    > $(STEP_DIR)/$*.log 2>&1; then echo passed > $@; else echo failed > $@; fi
	@{ echo "==== $* $$(cat $@) at $$(date -u +%H:%M:%S), log in $(STEP_DIR)/$*.log"; \
	   grep -E '^(SIGNOFF|PASS|FAIL|Verdict|Failed|Flat timing: flat|Targets|Scan shift|Barred|Macros)' $(STEP_DIR)/$*.log | tail -n 40 \
	   || true; } | sed 's/^/  /'

.PHONY: signoff handoff
signoff:
	@rm -rf $(STEP_DIR)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(foreach name,$(SIGNOFF_STEPS),$(call step,$(name)))
	@failures="$$(for name in $(SIGNOFF_STEPS); do grep -q passed $(STEP_DIR)/$$name.done || echo $$name; done)"; \
	passed=$$(grep -l passed $(STEP_DIR)/*.done | wc -l); failed=$$(echo $$failures | wc -w); \
	[ -z "$$failures" ] || echo "Failed steps: $$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Steps side by side: the layout steps take NUM_CORES each, and each
# sign-off run SIGNOFF_THREADS cores (set at the head of this file)
SIGNOFF_JOBS ?= 4

# ======================================================================
# Own checks after the kit update
# ======================================================================

# The ECO layouts laid out as a frozen build: floorplan and synthesis
# from the frozen level, final files and views from the ECO, so that the
# own checks read them as they read the frozen ones
ECO_VIEW   = $(BUILD_DIR)/eco_view
ECO_CHECKS = $(BUILD_DIR)/checks_eco
ECO_FILES  = final.def final.v final.spef final.odb final.sdc views

define eco_view
	@rm -rf $(ECO_VIEW)/$(1) && mkdir -p $(ECO_VIEW)/$(1)
	@ln -s $(BUILD_DIR)/$(1)/synth $(BUILD_DIR)/$(1)/floorplan.def $(ECO_VIEW)/$(1)/
	@for file in $(ECO_FILES); do [ ! -e $(BUILD_DIR)/$(1)_eco/$$file ] || ln -s $(BUILD_DIR)/$(1)_eco/$$file $(ECO_VIEW)/$(1)/; done
endef

# The frozen targets count the barred cells that the ECO replaces, which
# check-barred holds at none after it.
eco_check = $(MAKE) --no-print-directory $(1) BUILD_DIR=$(ECO_VIEW) CHECK_DIR=$(ECO_CHECKS) CHECK_STAGE=final \
  TOP_PARTITION_VIEWS=$(ECO_VIEW)/chase_dec/views \
  TARGETS_ITEMS_chase_dec='$(filter-out cells,$(TARGETS_ITEMS_chase_dec))' \
  TARGETS_ITEMS_sdfec='$(filter-out cells,$(TARGETS_ITEMS_sdfec))'

.PHONY: check-targets-chase_dec_eco check-targets-sdfec_eco scan-sim-chase_dec_eco scan-sim-sdfec_eco flat-timing-eco
check-targets-chase_dec_eco check-targets-sdfec_eco: check-targets-%_eco:
	$(call eco_view,$*)
	@$(call eco_check,check-targets-$*)

scan-sim-chase_dec_eco scan-sim-sdfec_eco: scan-sim-%_eco:
	$(call eco_view,chase_dec)
	$(call eco_view,$*)
	@$(call eco_check,scan-sim-$*)

flat-timing-eco:
	$(call eco_view,chase_dec)
	$(call eco_view,sdfec)
	@$(call eco_check,flat-timing)

# ======================================================================
# Hand-off
# ======================================================================

# For each level, frozen, after the kit update and in the 1.1 GHz grade
# (build/handoff/1100): the routed database
# and its DEF, GDS, abstract, Liberty at SS, TT and FF, netlist, the
# sign-off run's parasitics at each corner, the constraints of each mode,
# the pin order, and a manifest of the files
HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = SS:slow TT:typical FF:fast

# handoff_level LEVEL BUILD OUT: one level's files from build/BUILD
define handoff_level
	@rm -rf $(3) && mkdir -p $(3)
	@[ ! $(BUILD_DIR)/$(2)/final.def -ot $(BUILD_DIR)/$(2)/final.odb ] \
	  || { echo "build/$(2)/final.def is older than final.odb, so it was not written from it"; exit 1; }
	cp $(BUILD_DIR)/$(2)/final.odb $(3)/$(1).odb
	cp $(BUILD_DIR)/$(2)/final.def $(3)/$(1).def
	cp $(BUILD_DIR)/$(2)/final.gds $(3)/$(1).gds
	cp $(BUILD_DIR)/$(2)/final.v $(3)/$(1).v
	$(foreach mode,func shift,cat $(GRADE_SDC) constraints/$(1)_$(mode).sdc > $(3)/$(1)_$(mode).sdc &&) true
	$(if $(wildcard flow/$(1)/pin_order.*),cp $(wildcard flow/$(1)/pin_order.*) $(3)/)
	$(foreach pair,$(HANDOFF_CORNERS),cp $(BUILD_DIR)/$(2)/signoff/parasitics/$(word 1,$(subst :, ,$(pair))).spef \
	  $(3)/$(1)_$(word 2,$(subst :, ,$(pair))).spef &&) true
endef

# top_views BUILD OUT: abstract and Liberty of the routed top, each corner
# in a session of its own, from constraints without driving cells
define top_views
	cat $(GRADE_SDC) /dev/null > $(2)/views.sdc
	grep -v '^ *set_driving_cell' constraints/sdfec_func.sdc >> $(2)/views.sdc
	BLOCK_DATABASE=$(BUILD_DIR)/$(1)/final.odb BLOCK_VIEW_DIR=$(2) \
	  $(call flow_run,sdfec,flow/scripts/block_lef.tcl) > $(2)/block_lef.log 2>&1 \
	  || { tail -20 $(2)/block_lef.log; exit 1; }
	$(foreach corner,$(VIEW_CORNERS_PARTITION), \
	  BLOCK_DATABASE=$(BUILD_DIR)/$(1)/final.odb BLOCK_VIEW_DIR=$(2) BLOCK_CORNER=$(corner) \
	    BLOCK_SDC=$(2)/views.sdc BLOCK_SPEF=$(BUILD_DIR)/$(1)/final.spef \
	    $(call flow_run,sdfec,flow/scripts/block_timing.tcl) > $(2)/block_timing_$(corner).log 2>&1 \
	    || { tail -20 $(2)/block_timing_$(corner).log; exit 1; };)
	rm -f $(2)/views.sdc $(2)/*.log
endef

handoff:
	$(call handoff_level,chase_dec,chase_dec,$(HANDOFF_DIR)/frozen/chase_dec)
	cp $(BUILD_DIR)/chase_dec/views/chase_dec.lef $(BUILD_DIR)/chase_dec/views/chase_dec_*.lib $(HANDOFF_DIR)/frozen/chase_dec/
	$(call handoff_level,sdfec,sdfec,$(HANDOFF_DIR)/frozen/sdfec)
	$(call top_views,sdfec,$(HANDOFF_DIR)/frozen/sdfec)
	$(call handoff_level,chase_dec,chase_dec_eco,$(HANDOFF_DIR)/eco/chase_dec)
	cp $(BUILD_DIR)/chase_dec_eco/views/chase_dec.lef $(BUILD_DIR)/chase_dec_eco/views/chase_dec_*.lib $(HANDOFF_DIR)/eco/chase_dec/
	$(call handoff_level,sdfec,sdfec_eco,$(HANDOFF_DIR)/eco/sdfec)
	$(call top_views,sdfec_eco,$(HANDOFF_DIR)/eco/sdfec)
	@env -u PARTITION_VIEW_DIR $(MAKE) --no-print-directory GRADE=1100 handoff-grade HANDOFF_GRADE_DIR=$(HANDOFF_DIR)/1100
	@for folder in $(HANDOFF_DIR)/*/*; do (cd $$folder && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.sha256); done
	@cd $(HANDOFF_DIR) && find . -type f | sort | sed 's|^\./||'

# Hold cells of a sign-off layout by the end that they serve, in
# build/NAME/reports/hold_cells_*: at FF and SS on the sign-off run's own
# database and parasitics, and at FF on the flow's placement estimate with
# the tree step's clock wires (scripts/hold_cells.tcl). NAME is a level,
# or a level with _eco; the grade's are made with GRADE=1100.
HOLD_CELLS_NAMES = chase_dec sdfec chase_dec_eco sdfec_eco
# At SS the count lists the ends with a hold cell and less setup than this
HOLD_SETUP_LIMIT_PS = 30
hold_view_chase_dec =
hold_view_sdfec     = $(BUILD_DIR)/chase_dec$(2)/views/chase_dec_$(if $(filter SS,$(1)),slow,fast).lib

# hold_cells NAME LEVEL CORNER WIRES SUFFIX: one count
define hold_cells
	HOLD_LEVEL=$(2) HOLD_CORNER=$(3) HOLD_DATABASE=$(BUILD_DIR)/$(1)/signoff/layout/final.odb \
	  HOLD_SPEF=$(if $(filter placement,$(4)),placement,$(BUILD_DIR)/$(1)/signoff/parasitics/$(3).spef) \
	  HOLD_RC_FILE=$(PLATFORM_DIR)/setRC.tcl HOLD_CLOCK_LAYER=M5 $(if $(filter SS,$(3)),HOLD_SETUP_LIMIT_PS=$(HOLD_SETUP_LIMIT_PS)) \
	  HOLD_LIB_FILES="$$(strip $$(call class_libs,$(3)) $$(call hold_view_$(2),$(3),$$(if $$(findstring _eco,$(1)),_eco)))" \
	  HOLD_SDC_FILES="$$(strip $$(GRADE_SDC) constraints/$(2)_func.sdc)" \
	  HOLD_REPORT=$(BUILD_DIR)/$(1)/reports/hold_cells_$(3)$(5).txt HOLD_ENDS=$(BUILD_DIR)/$(1)/reports/hold_cells_$(3)$(5).csv \
	  $$(CHECK_EXE) -exit -no_splash -threads 4 scripts/hold_cells.tcl > $(BUILD_DIR)/$(1)/reports/hold_cells_$(3)$(5).log 2>&1 \
	  || { grep FAIL $(BUILD_DIR)/$(1)/reports/hold_cells_$(3)$(5).log; exit 1; }
endef

define hold_cells_rules
.PHONY: hold-cells-$(1)
hold-cells-$(1):
	@mkdir -p $(BUILD_DIR)/$(1)/reports
	$(call hold_cells,$(1),$(firstword $(subst _eco, ,$(1))),FF,signoff,)
	$(call hold_cells,$(1),$(firstword $(subst _eco, ,$(1))),SS,signoff,)
	$(call hold_cells,$(1),$(firstword $(subst _eco, ,$(1))),FF,placement,_flow)
	@sed -n '/^class/,$$$$p' $(BUILD_DIR)/$(1)/reports/hold_cells_FF.txt
	@grep -E '^Ends with' $(BUILD_DIR)/$(1)/reports/hold_cells_SS.txt
endef
$(foreach name,$(HOLD_CELLS_NAMES),$(eval $(call hold_cells_rules,$(name))))

# Worst slack by path class of a level's sign-off layout, setup at SS and
# hold at FF, in build/LEVEL/reports/classes_*.txt. The timer reads the
# sign-off run's own database and parasitics. The kit holds two sets of
# SIMPLE RVT libraries, and the dated ones below are those that sign-off
# reads.
class_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
               AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
               SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
class_view_chase_dec =
class_view_sdfec     = $(BUILD_DIR)/chase_dec/views/chase_dec_$(if $(filter SS,$(1)),slow,fast).lib

# path_classes LEVEL CORNER CHECK
define path_classes
	CLASS_DATABASE=$(BUILD_DIR)/$(1)/signoff/layout/final.odb CLASS_SPEF=$(BUILD_DIR)/$(1)/signoff/parasitics/$(2).spef \
	  CLASS_LIB_FILES="$(strip $(call class_libs,$(2)) $(call class_view_$(1),$(2)))" \
	  CLASS_SDC_FILES="$(strip $(GRADE_SDC) constraints/$(1)_func.sdc)" \
	  CLASS_CHECK=$(3) CLASS_MARGIN_PS=$(if $(filter setup,$(3)),10,0) CLASS_REPORT=$(BUILD_DIR)/$(1)/reports/classes_$(3)_$(2).txt \
	  $(CHECK_EXE) -exit -no_splash -threads 4 flow/scripts/path_classes.tcl > $(BUILD_DIR)/$(1)/reports/classes_$(3)_$(2).log 2>&1 \
	  || { grep FAIL $(BUILD_DIR)/$(1)/reports/classes_$(3)_$(2).log; exit 1; }
endef

.PHONY: path-classes-chase_dec path-classes-sdfec
path-classes-chase_dec path-classes-sdfec: path-classes-%:
	@mkdir -p $(BUILD_DIR)/$*/reports
	$(call path_classes,$*,SS,setup)
	$(call path_classes,$*,FF,hold)
	@head -20 $(BUILD_DIR)/$*/reports/classes_setup_SS.txt

# Release window of the reset pins at each corner, in
# build/sdfec/reports/reset_window_*.txt: the timer reads the top's
# sign-off run's database and parasitics (scripts/reset_window.tcl).
# WINDOW_SIGNOFF_DIR names another sign-off folder of the top, such as
# one of 'signoff run --only timing'.
WINDOW_SIGNOFF_DIR ?= $(BUILD_DIR)/sdfec/signoff
window_view = $(BUILD_DIR)/chase_dec/views/chase_dec_$(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast)).lib

# reset_window CORNER SESSION PAIRS: the pairs of reset pin and clock of
# one session (a pin takes one reference edge in a session)
define reset_window
	WINDOW_CORNER=$(1) WINDOW_PAIRS="$(3)" WINDOW_DATABASE=$(WINDOW_SIGNOFF_DIR)/layout/final.odb \
	  WINDOW_SPEF=$(WINDOW_SIGNOFF_DIR)/parasitics/$(1).spef \
	  WINDOW_LIB_FILES="$(strip $(call class_libs,$(1)) $(call window_view,$(1)))" \
	  WINDOW_SDC_FILES="$(strip $(GRADE_SDC) constraints/sdfec_func.sdc)" \
	  WINDOW_REPORT=$(BUILD_DIR)/sdfec/reports/reset_window_$(1)_$(2).txt \
	  $(CHECK_EXE) -exit -no_splash -threads 4 scripts/reset_window.tcl > $(BUILD_DIR)/sdfec/reports/reset_window_$(1)_$(2).log 2>&1 \
	  || { grep FAIL $(BUILD_DIR)/sdfec/reports/reset_window_$(1)_$(2).log; exit 1; }
	@grep '^Window:' $(BUILD_DIR)/sdfec/reports/reset_window_$(1)_$(2).log

endef

.PHONY: reset-window
reset-window:
	@mkdir -p $(BUILD_DIR)/sdfec/reports
	$(foreach corner,SS TT FF,$(call reset_window,$(corner),a,rst_core_n:clk_core rst_pm_n:clk_pm)$(call reset_window,$(corner),b,rst_core_n:clk_pm))

# The README's picture of the routed top, about 650 pixels wide, and the
# grade's in the runs record
DOC_PICTURE ?= $(CURDIR)/doc/sdfec_layout.png

.PHONY: doc-picture
doc-picture: $(BUILD_DIR)/sdfec/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/sdfec/final.def PICTURE_PNG=$(DOC_PICTURE) \
	  PICTURE_RESOLUTION=0.6 $(call check_run,sdfec,flow/scripts/picture.tcl) > $(BUILD_DIR)/sdfec/reports/doc_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/sdfec/reports/doc_picture.log; exit 1; }

# ======================================================================
# Continuous integration
# ======================================================================

# Each step runs even when an earlier one failed, so that one run shows
# every failure. Coverage and mutants join the bench from RTL freeze on.
CI_STEPS = sim-model place-chase_dec check-floorplan-chase_dec check-floorplan-fails check-pin-order-fails check-kit-fails \
           equiv-place-chase_dec early-chase_dec early-sdfec early-chase_dec-1100 early-sdfec-1100 \
           function-chase_dec function-sdfec function-chase_dec_1100 function-sdfec_1100

# Steps side by side, CI_JOBS at a time, each with a log of its own that
# is printed in the order above once every step has ended. The steps that
# work in the partition's flow folder run one after the other, so that
# no two of them build or read its stages at once. The two function runs
# start first, as they take longest. The function runs are given 6 and 4
# cores and the layout steps CI_CORES threads, 14 in all.
CI_DIR       = $(BUILD_DIR)/ci/steps
CI_JOBS     ?= 3
CI_CORES    ?= 4
CI_PARTITION = $(filter place-chase_dec check-floorplan-chase_dec check-floorplan-fails check-pin-order-fails \
                 equiv-place-chase_dec early-chase_dec,$(CI_STEPS))
CI_ORDER     = $(filter function-sdfec function-chase_dec,$(CI_STEPS)) \
               $(filter-out function-sdfec function-chase_dec,$(CI_STEPS))
FUNCTION_CORES_chase_dec      = 4
FUNCTION_CORES_sdfec          = 6
FUNCTION_CORES_chase_dec_1100 = 4
FUNCTION_CORES_sdfec_1100     = 4

ci_step = $(CI_DIR)/$(1).done

# The grade's steps need its kit update, which its partition's early step
# makes in build/1100/kit, and its configurations read the kit's rules.
$(foreach name,early-sdfec-1100 function-chase_dec_1100 function-sdfec_1100, \
  $(eval $(call ci_step,$(name)): $(call ci_step,early-chase_dec-1100)))
$(foreach index,$(wordlist 2,$(words $(CI_PARTITION)),$(shell seq $(words $(CI_PARTITION)))), \
  $(eval $(call ci_step,$(word $(index),$(CI_PARTITION))): $(call ci_step,$(word $(shell expr $(index) - 1),$(CI_PARTITION)))))

$(CI_DIR)/%.done:
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	if $(MAKE) -j 1 --no-print-directory $* NUM_CORES=$(CI_CORES) > $(CI_DIR)/$*.log 2>&1; \
	then result=passed; else result=failed; fi; \
	echo "$$result after $$(( $$(date +%s) - start )) s" > $@; \
	echo "==== $* $$(cat $@), at $$(date -u +%H:%M:%S)"

.PHONY: ci function-chase_dec function-sdfec
ci:
	@rm -rf $(CI_DIR)
	@echo "==== $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time, from $$(date -u +%H:%M:%S)"
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(foreach name,$(CI_ORDER),$(call ci_step,$(name))) \
	  || echo "The steps' make stopped early; a step without a result counts as failed"
	@for name in $(CI_STEPS); do \
	  echo "==== $$name $$(cat $(CI_DIR)/$$name.done 2>/dev/null || echo 'not run')"; \
	  cat $(CI_DIR)/$$name.log 2>/dev/null || true; \
	done
	@failures="$$(for name in $(CI_STEPS); do grep -q '^passed ' $(CI_DIR)/$$name.done 2>/dev/null || echo $$name; done)"; \
	failed=$$(echo $$failures | wc -w); passed=$$(( $(words $(CI_STEPS)) - failed )); \
	[ -z "$$failures" ] || echo "Failed steps: $$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sources, bench, coverage and mutants by the sign-off command, each level
# in a folder of its own. The grade has the product's RTL and bench, so
# its configurations run the lock, sources and bench alone.
function-chase_dec function-sdfec: function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES_$*) --out $(BUILD_DIR)/ci/$*

function-chase_dec_1100 function-sdfec_1100: function-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(FUNCTION_CORES_$*) --out $(BUILD_DIR)/ci/$*
