# ----------------------------------------------------------------------
# flow.mk
# Tool commands for synthesis, layout and equivalence
# ----------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES    ?= 8

# A tool that is not installed leaves a name that fails where it is run,
# never a quiet fall-back to another tool.
SYNTH_EXE    := $(or $(shell command -v gatesyn),gatesyn-not-installed)
OPENROAD_EXE := $(or $(shell command -v laypnr),laypnr-not-installed)
EQUIV_EXE    := $(or $(shell command -v eqcheck),eqcheck-not-installed)
CHECK_EXE    := $(or $(shell command -v openroad),openroad-not-installed)

TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr -version 2>&1; eqcheck --version 2>&1)

# ======================================================================
# Synthesis
# ======================================================================

# SS Liberty of the three Vts, then the SRAM, whose view is in ns: the
# first library read sets the units.
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))) \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
SYNTH_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# synthesize LEVEL: netlist and reports in build/LEVEL/synth
define synthesize
	@mkdir -p $(BUILD_DIR)/$(1)/synth
	@echo "Synthesis of $(1), log in $(BUILD_DIR)/$(1)/synth/synth.log"
	@DESIGN_NAME=$(1) \
	SYNTH_DIR=$(BUILD_DIR)/$(1)/synth \
	SYNTH_RTL='$(RTL_FILES)' \
	SYNTH_SDC='$(GRADE_SDC) constraints/$(1)_func.sdc' \
	SYNTH_RC=$(GRADE_RC) \
	SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(GRADE_DONT_USE)' \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) tools/synth.tcl > $(BUILD_DIR)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD_DIR)/$(1)/synth/results.txt
	@cat $(BUILD_DIR)/$(1)/synth/vt.txt
endef

# ======================================================================
# Layout
# ======================================================================

# The flow's make, for LEVEL, with the place-and-route tool in place of
# OpenROAD. The platform sets its own don't-use list, so the project's
# goes on the command line.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1)/flow \
  BUILD_DIR=$(BUILD_DIR) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(GRADE_LAYOUT_DONT_USE)' $(GRADE_FLOW_ARGS)

flow_results = $(BUILD_DIR)/$(1)/flow/results/asap7/$(1)/base

# save_stage LEVEL RESULT NAME: the stage's database, DEF and netlist in build/LEVEL
define save_stage
	cp $(call flow_results,$(1))/$(2).odb $(BUILD_DIR)/$(1)/$(3).odb
	cp $(call flow_results,$(1))/$(2).sdc $(BUILD_DIR)/$(1)/$(3).sdc
	ODB_FILE=$(BUILD_DIR)/$(1)/$(3).odb DEF_FILE=$(BUILD_DIR)/$(1)/$(3).def VERILOG_FILE=$(BUILD_DIR)/$(1)/$(3).v \
	  $(OPENROAD_EXE) -exit -no_splash flow/scripts/save_views.tcl > $(BUILD_DIR)/$(1)/$(3).views.log 2>&1
endef

# floorplan LEVEL: netlist into the flow, floorplan, macros, taps, grid
define floorplan
	$(call flow_make,$(1)) clean_synth clean_floorplan > /dev/null
	$(call flow_make,$(1)) do-yosys do-1_synth do-floorplan
	$(call save_stage,$(1),2_floorplan,floorplan)
endef

# place LEVEL: global placement with the scan chains, repair, detailed placement
define place
	$(call flow_make,$(1)) clean_place > /dev/null
	$(call flow_make,$(1)) do-place
	$(call save_stage,$(1),3_place,placed)
endef

# restore_stage LEVEL NAME RESULT: a saved stage back into the flow's
# results, so that the next stage starts from exactly that database
define restore_stage
	cp $(BUILD_DIR)/$(1)/$(2).odb $(call flow_results,$(1))/$(3).odb
	cp $(BUILD_DIR)/$(1)/$(2).sdc $(call flow_results,$(1))/$(3).sdc
endef

# report_stage LEVEL RESULT WIRES NAME: timing, clock tree and cells of
# a result in build/LEVEL/reports
define report_stage
	@mkdir -p $(BUILD_DIR)/$(1)/reports
	REPORT_DIR=$(BUILD_DIR)/$(1)/reports REPORT_STAGE=$(2) REPORT_WIRES=$(3) REPORT_NAME=$(4) \
	  $(call flow_run,$(1),flow/scripts/report_stage.tcl) > $(BUILD_DIR)/$(1)/reports/$(4)_report.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/$(1)/reports/$(4)_report.log; exit 1; }
	@grep -h -E '^(wns|tns|worst slack)' $(BUILD_DIR)/$(1)/reports/$(4)_timing.txt
endef

# clock_tree LEVEL: tree, SRAM clocks, port budgets, setup and hold repair
define clock_tree
	$(call flow_make,$(1)) clean_cts > /dev/null
	$(call restore_stage,$(1),placed,3_place)
	$(call flow_make,$(1)) do-cts
	$(call save_stage,$(1),4_cts,cts)
	$(call report_stage,$(1),4_cts,placement,cts)
endef

# global_route LEVEL: global route with repair and antenna repair
define global_route
	$(call flow_make,$(1)) clean_route > /dev/null
	$(call restore_stage,$(1),cts,4_cts)
	$(call flow_make,$(1)) do-5_1_grt
	$(call save_stage,$(1),5_1_grt,groute)
	$(call report_stage,$(1),5_1_grt,global_routing,groute)
endef

# detail_route LEVEL: detailed route and fill cells
define detail_route
	rm -f $(call flow_results,$(1))/5_2_* $(call flow_results,$(1))/5_3_* $(call flow_results,$(1))/5_route.*
	$(call restore_stage,$(1),groute,5_1_grt)
	$(call flow_make,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_stage,$(1),5_route,routed)
	$(call report_stage,$(1),5_route,extraction,routed)
endef

# finish_layout LEVEL: extraction, final database, netlist and GDS with
# the SRAMs
define finish_layout
	$(call flow_make,$(1)) clean_finish > /dev/null
	$(call restore_stage,$(1),$(FINAL_SOURCE),5_route)
	$(call flow_make,$(1)) do-finish do-gds
	$(call save_stage,$(1),6_final,final)
	cp $(call flow_results,$(1))/6_final.gds $(BUILD_DIR)/$(1)/final.gds
	cp $(call flow_results,$(1))/6_final.spef $(BUILD_DIR)/$(1)/final.spef
	cp $(call flow_results,$(1))/6_final.v $(BUILD_DIR)/$(1)/final.v
	$(call report_stage,$(1),6_final,extraction,final)
endef

# block_views LEVEL: abstract, netlist and GDS of the final layout, and
# Liberty at each corner in a session of its own, from the functional
# constraints without their driving cells, which would add the driver's
# delay on the clock port to every arc. The model writer leaves the
# derates out of the delay arcs, which the level above derates, and keeps
# them in the setup and hold arcs, which it does not, so each derate
# counts once.
VIEW_CORNERS_PARTITION = slow typical fast

define block_views
	@mkdir -p $(BUILD_DIR)/$(1)/views
	cat $(GRADE_SDC) /dev/null > $(BUILD_DIR)/$(1)/views/$(1)_views.sdc
	grep -v '^ *set_driving_cell' constraints/$(1)_func.sdc >> $(BUILD_DIR)/$(1)/views/$(1)_views.sdc
	BLOCK_DATABASE=$(BUILD_DIR)/$(1)/final.odb BLOCK_VIEW_DIR=$(BUILD_DIR)/$(1)/views \
	  $(call flow_run,$(1),flow/scripts/block_lef.tcl) > $(BUILD_DIR)/$(1)/views/block_lef.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/views/block_lef.log; exit 1; }
	$(foreach corner,$(VIEW_CORNERS_PARTITION), \
	  BLOCK_DATABASE=$(BUILD_DIR)/$(1)/final.odb BLOCK_VIEW_DIR=$(BUILD_DIR)/$(1)/views BLOCK_CORNER=$(corner) \
	    BLOCK_SDC=$(BUILD_DIR)/$(1)/views/$(1)_views.sdc BLOCK_SPEF=$(BUILD_DIR)/$(1)/final.spef \
	    $(call flow_run,$(1),flow/scripts/block_timing.tcl) > $(BUILD_DIR)/$(1)/views/block_timing_$(corner).log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/$(1)/views/block_timing_$(corner).log; exit 1; };)
	cp $(BUILD_DIR)/$(1)/final.gds $(BUILD_DIR)/$(1)/views/$(1).gds
	cp $(BUILD_DIR)/$(1)/final.v $(BUILD_DIR)/$(1)/views/$(1).v
	@grep -h '^Views:' $(BUILD_DIR)/$(1)/views/block_timing_*.log
endef

# flow_run LEVEL SCRIPT: a script of the project in the flow's settings
flow_run = $(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# gui_run LEVEL SCRIPT: the same, in the open tool's GUI, off screen
gui_run = QT_QPA_PLATFORM=offscreen $(call flow_make,$(1)) OPENROAD_EXE='$(CHECK_EXE) -gui' run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# check_run LEVEL SCRIPT: the same, with the open tool
check_run = $(call flow_make,$(1)) OPENROAD_EXE=$(CHECK_EXE) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# ======================================================================
# Equivalence
# ======================================================================

# The checker refuses paths through links and inputs in its own folder,
# so each job runs in the real build folder with its inputs in in/.
EQUIV_ROOT = $(realpath $(BUILD_DIR))

# equivalence LEVEL NAME NETLIST SCAN: the netlist against the RTL, in
# build/LEVEL/equiv/NAME. With SCAN set, scan_en is held at 0 and the
# scan outputs are taken off both designs.
define equivalence
	@rm -rf $(EQUIV_ROOT)/$(1)/equiv/$(2)
	@mkdir -p $(EQUIV_ROOT)/$(1)/equiv/$(2)/in
	@echo "Equivalence of $(3) with the RTL in $(EQUIV_ROOT)/$(1)/equiv/$(2)"
	@$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(if $($(1)_BLACKBOXES),--blackbox $($(1)_BLACKBOXES)) \
	  $(if $(4),--remove-port scan_out) -o $(EQUIV_ROOT)/$(1)/equiv/$(2)/in/ref.v \
	  --findings $(EQUIV_ROOT)/$(1)/equiv/$(2)/in/ref.findings $(RTL_FILES) > $(EQUIV_ROOT)/$(1)/equiv/$(2)/ref.log 2>&1 \
	  || { tail -5 $(EQUIV_ROOT)/$(1)/equiv/$(2)/ref.log; exit 1; }
	@perl -0pe '$(if $(4),$(SCAN_OUT_REMOVAL))' $(3) > $(EQUIV_ROOT)/$(1)/equiv/$(2)/in/net.v
	@cp -r $(BUILD_DIR)/$(1)/synth/stages $(EQUIV_ROOT)/$(1)/equiv/$(2)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(call yaml_list,$(SYNTH_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call yaml_list,$($(1)_CLOCKS))]" \
	  "$(if $(word 2,$($(1)_CLOCKS)),control_rule: off)" \
	  "$(if $(4),constants: {scan_en: 0})" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(EQUIV_ROOT)/$(1)/equiv/$(2)/job.yaml
	@cd $(EQUIV_ROOT)/$(1)/equiv/$(2) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*[^:]*' $(EQUIV_ROOT)/$(1)/equiv/$(2)/run.log
endef

# The scan outputs leave the netlist's port list and become wires
SCAN_OUT_REMOVAL = s/(module\s+\w+\s*\([^;]*?),\s*scan_out\b/$$1/; \
                   s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out;/wire $$1scan_out;/

comma := ,
space := $(subst ,, )
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))
