# ----------------------------------------------------------------------
# eco.mk
# Kit update ECO of the partition and the top
# ----------------------------------------------------------------------

# ======================================================================
# Updated kit
# ======================================================================

# Written by the kit update from the installed kit. The don't-use list
# is read only where a recipe uses it.
KIT_DONT_USE  ?= $(BUILD_DIR)/kit/dont_use.txt
KIT_LAYER_RC  ?= $(BUILD_DIR)/kit/layer_rc.tcl
KIT_RCX_RULES ?= $(BUILD_DIR)/kit/rcx/rcx_patterns.rules
ECO_DONT_USE  ?= $(shell grep -v '^#' $(KIT_DONT_USE))
ECO_KIT_FILES  = $(KIT_DONT_USE) $(KIT_LAYER_RC) $(KIT_RCX_RULES)

# ======================================================================
# Settings
# ======================================================================

# Cells that the update bars in every Vt
ECO_BARRED = XOR2xp5 XNOR2xp5 MAJIxp5

# Repair margins in ps. Both levels keep the 6 ps of hold that the frozen
# design keeps for flat timing across the levels.
ECO_SETUP_MARGIN           = 10
ECO_HOLD_MARGIN_chase_dec  = 6
ECO_HOLD_MARGIN_sdfec      = 6
ECO_ROUNDS                 = 3

ECO_SETTINGS = $(ECO_BARRED) $(ECO_SETUP_MARGIN) $(ECO_ROUNDS)
ECO_SCRIPTS  = flow/eco/eco.tcl flow/scripts/save_views.tcl flow/scripts/via_resistance.tcl flow/scripts/delay_cells.tcl

# The ECO partition's views, which the top's ECO is timed and merged with
ECO_PARTITION_VIEWS = $(BUILD_DIR)/chase_dec_eco/views
ECO_PARTITION_FILES = $(ECO_PARTITION_VIEWS)/chase_dec.lef $(ECO_PARTITION_VIEWS)/chase_dec.gds \
                      $(foreach corner,$(VIEW_CORNERS_PARTITION),$(ECO_PARTITION_VIEWS)/chase_dec_$(corner).lib)

# ======================================================================
# Flow calls
# ======================================================================

# The flow's make for the ECO of LEVEL: variant eco in a work folder of
# its own, with the updated kit and the ECO partition's views
eco_make = $(call flow_make,$(1)) WORK_HOME=$(BUILD_DIR)/$(1)_eco/flow FLOW_VARIANT=eco \
  RCX_RULES=$(KIT_RCX_RULES) LAYER_PARASITICS_FILE=$(KIT_LAYER_RC) \
  DONT_USE_CELLS='$(strip $(ECO_DONT_USE) $(HOLD_DELAY_CELLS))' PARTITION_VIEW_DIR=$(ECO_PARTITION_VIEWS)

eco_run = $(call eco_make,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

eco_results = $(BUILD_DIR)/$(1)_eco/flow/results/asap7/$(1)/eco

# eco_views LEVEL NAME: DEF and netlist of a saved ECO database
define eco_views
	ODB_FILE=$(BUILD_DIR)/$(1)_eco/$(2).odb DEF_FILE=$(BUILD_DIR)/$(1)_eco/$(2).def \
	  VERILOG_FILE=$(BUILD_DIR)/$(1)_eco/$(2).v \
	  $(OPENROAD_EXE) -exit -no_splash flow/scripts/save_views.tcl > $(BUILD_DIR)/$(1)_eco/$(2).views.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)_eco/$(2).views.log; exit 1; }
endef

# ======================================================================
# Stages of each level
# ======================================================================

# eco_rules LEVEL REPORT_SCRIPT MORE_INPUTS PRINT
define eco_rules
# Barred cells replaced and timing repaired on the frozen routed
# database, then fill and supplies
$(BUILD_DIR)/$(1)_eco/eco.stamp: $(BUILD_DIR)/$(1)/final.odb $(ECO_KIT_FILES) $(3) FORCE
	$$(call stamp,$(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final.sdc $(ECO_KIT_FILES) $(3) \
	  $(ECO_SCRIPTS) flow/eco.mk flow/common.mk flow/$(1)/config.mk,$(TOOL_VERSIONS) $(ECO_SETTINGS) $(ECO_HOLD_MARGIN_$(1)))

$(BUILD_DIR)/$(1)_eco/eco.odb: $(BUILD_DIR)/$(1)_eco/eco.stamp
	rm -rf $(call eco_results,$(1)) $(BUILD_DIR)/$(1)_eco/reports
	mkdir -p $(call eco_results,$(1)) $(BUILD_DIR)/$(1)_eco/reports
	@echo "ECO of $(1), log in $(BUILD_DIR)/$(1)_eco/flow/logs/asap7/$(1)/eco/eco.log"
	ECO_FROZEN_DATABASE=$(BUILD_DIR)/$(1)/final.odb ECO_FROZEN_SDC=$(BUILD_DIR)/$(1)/final.sdc \
	  ECO_DONT_USE='$$(strip $$(ECO_DONT_USE) $$(HOLD_DELAY_CELLS))' ECO_BARRED='$(ECO_BARRED)' ECO_REPORT_DIR=$(BUILD_DIR)/$(1)_eco/reports \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_ROUNDS=$(ECO_ROUNDS) \
	  $$(call eco_run,$(1),flow/eco/eco.tcl,eco) > /dev/null 2>&1 \
	  || { grep -E '^(ECO|Error|\[ERROR)' $(BUILD_DIR)/$(1)_eco/flow/logs/asap7/$(1)/eco/eco.log | tail -30; exit 1; }
	cp $(call eco_results,$(1))/6_1_fill.odb $(BUILD_DIR)/$(1)_eco/eco.odb
	$$(call eco_views,$(1),eco)
	@cat $(BUILD_DIR)/$(1)_eco/reports/eco_summary.txt

# Extraction with the updated rules, final database, netlist, and GDS
# merged with the SRAMs or the partition
$(BUILD_DIR)/$(1)_eco/final.stamp: $(BUILD_DIR)/$(1)_eco/eco.odb FORCE
	$$(call stamp,$$< $(BUILD_DIR)/$(1)/final.sdc $(KIT_RCX_RULES) $(3) $(2) flow/eco.mk $(FINAL_SCRIPTS) flow/$(1)/final.mk,$(TOOL_VERSIONS))

$(BUILD_DIR)/$(1)_eco/final.odb: $(BUILD_DIR)/$(1)_eco/final.stamp
	rm -f $(call eco_results,$(1))/6_*
	cp $(BUILD_DIR)/$(1)_eco/eco.odb $(call eco_results,$(1))/6_1_fill.odb
	cp $(BUILD_DIR)/$(1)/final.sdc $(call eco_results,$(1))/6_1_fill.sdc
	cp $(BUILD_DIR)/$(1)/final.sdc $(call eco_results,$(1))/6_final.sdc
	$$(call eco_make,$(1)) do-6_report do-gds > $(BUILD_DIR)/$(1)_eco/final.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/$(1)_eco/final.log; exit 1; }
	cp $(call eco_results,$(1))/6_final.odb $(BUILD_DIR)/$(1)_eco/final.odb
	cp $(call eco_results,$(1))/6_final.sdc $(BUILD_DIR)/$(1)_eco/final.sdc
	$$(call eco_views,$(1),final)
	cp $(call eco_results,$(1))/6_final.gds $(BUILD_DIR)/$(1)_eco/final.gds
	cp $(call eco_results,$(1))/6_final.spef $(BUILD_DIR)/$(1)_eco/final.spef
	cp $(call eco_results,$(1))/6_final.v $(BUILD_DIR)/$(1)_eco/final.v
	REPORT_DIR=$(BUILD_DIR)/$(1)_eco/reports REPORT_STAGE=6_final REPORT_WIRES=extraction REPORT_NAME=final \
	  $$(call eco_run,$(1),$(2),report_final) > $(BUILD_DIR)/$(1)_eco/reports/final_report.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/$(1)_eco/reports/final_report.log; exit 1; }
	@$(4)

# Netlist of the ECO against the frozen netlist
.PHONY: equiv-eco-$(1)
equiv-eco-$(1): $(BUILD_DIR)/$(1)_eco/final.odb
	$$(call netlist_equivalence,$(1),$(BUILD_DIR)/$(1)/final.v,$(BUILD_DIR)/$(1)_eco/final.v,final)

# A whole sign-off run, and its timing checks alone
.PHONY: eco-$(1) signoff-$(1)_eco timing-$(1)_eco
eco-$(1): $(BUILD_DIR)/$(1)_eco/final.odb

signoff-$(1)_eco: $(BUILD_DIR)/$(1)_eco/final.odb
	signoff run signoff/$(1)_eco.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/$(1)_eco/signoff

timing-$(1)_eco: $(BUILD_DIR)/$(1)_eco/final.odb
	signoff run signoff/$(1)_eco.toml --only timing --out $(BUILD_DIR)/$(1)_eco/timing
endef

$(eval $(call eco_rules,chase_dec,flow/scripts/report_stage.tcl,,grep -h -E '^(wns|tns|worst slack)' $(BUILD_DIR)/chase_dec_eco/reports/final_timing.txt))
$(eval $(call eco_rules,sdfec,flow/scripts/top_report_stage.tcl,$(ECO_PARTITION_FILES),cat $(BUILD_DIR)/sdfec_eco/reports/final_summary.txt))

# ======================================================================
# Views of the ECO partition
# ======================================================================

# Written as the frozen views are, one corner a session, from the
# parasitics of the updated rules
ECO_VIEW_DIR = $(BUILD_DIR)/chase_dec_eco/views

$(ECO_VIEW_DIR)/views.stamp: $(BUILD_DIR)/chase_dec_eco/final.odb FORCE
	$(call stamp,$< $(BUILD_DIR)/chase_dec_eco/final.spef $(VIEW_SCRIPTS_PARTITION) constraints/chase_dec_func.sdc \
	  flow/eco.mk,$(TOOL_VERSIONS) $(VIEW_CORNERS_PARTITION))

$(ECO_PARTITION_FILES) $(ECO_VIEW_DIR)/chase_dec.v &: $(ECO_VIEW_DIR)/views.stamp
	grep -v '^ *set_driving_cell' constraints/chase_dec_func.sdc > $(ECO_VIEW_DIR)/chase_dec_views.sdc
	BLOCK_DATABASE=$(BUILD_DIR)/chase_dec_eco/final.odb BLOCK_VIEW_DIR=$(ECO_VIEW_DIR) \
	  $(call eco_run,chase_dec,flow/scripts/block_lef.tcl,block_lef) > $(ECO_VIEW_DIR)/block_lef.log 2>&1 \
	  || { tail -20 $(ECO_VIEW_DIR)/block_lef.log; exit 1; }
	$(foreach corner,$(VIEW_CORNERS_PARTITION), \
	  BLOCK_DATABASE=$(BUILD_DIR)/chase_dec_eco/final.odb BLOCK_VIEW_DIR=$(ECO_VIEW_DIR) BLOCK_CORNER=$(corner) \
	    BLOCK_SDC=$(ECO_VIEW_DIR)/chase_dec_views.sdc BLOCK_SPEF=$(BUILD_DIR)/chase_dec_eco/final.spef \
	    $(call eco_run,chase_dec,flow/scripts/block_timing.tcl,block_timing_$(corner)) \
	    > $(ECO_VIEW_DIR)/block_timing_$(corner).log 2>&1 \
	    || { tail -20 $(ECO_VIEW_DIR)/block_timing_$(corner).log; exit 1; };)
	cp $(BUILD_DIR)/chase_dec_eco/final.gds $(ECO_VIEW_DIR)/chase_dec.gds
	cp $(BUILD_DIR)/chase_dec_eco/final.v $(ECO_VIEW_DIR)/chase_dec.v
	@grep -h '^Views:' $(ECO_VIEW_DIR)/block_timing_*.log

.PHONY: views-chase_dec_eco
views-chase_dec_eco: $(ECO_VIEW_DIR)/chase_dec.lef

# ======================================================================
# Equivalence on a bad netlist
# ======================================================================

# The proof must refuse the ECO partition with its first XOR2x2 turned
# into an XNOR2x2
ECO_BAD_NETLIST = $(BUILD_DIR)/chase_dec_eco/equiv/xor_inverted.v

.PHONY: equiv-eco-fails
equiv-eco-fails: $(BUILD_DIR)/chase_dec_eco/final.odb
	@mkdir -p $(dir $(ECO_BAD_NETLIST))
	perl -pe '$$done ||= s/\bXOR2x2_(ASAP7_75t_\w+)/XNOR2x2_$$1/' $(BUILD_DIR)/chase_dec_eco/final.v > $(ECO_BAD_NETLIST)
	@if cmp -s $(ECO_BAD_NETLIST) $(BUILD_DIR)/chase_dec_eco/final.v; then \
	  echo "The ECO partition has no XOR2x2 to invert"; exit 1; fi
	$(call netlist_difference,chase_dec,$(BUILD_DIR)/chase_dec/final.v,$(ECO_BAD_NETLIST),bad)
