# ----------------------------------------------------------------------
# checks.mk
# Own checks of targets, scan shift and flat timing
# ----------------------------------------------------------------------

CHECK_DIR   = $(BUILD_DIR)/checks
CHECK_JOBS ?= 3

# Saved stages in flow order, and those with a clock tree or routing
CHECK_STAGES       = floorplan placed cts groute routed final
STAGES_WITH_TREE   = cts groute routed final
STAGES_WITH_ROUTES = routed final

# The latest stage that LEVEL has saved, or the one given. A stage
# older than the one before it is left from an earlier run and ends the
# search, so that a rerun of placement hides the old routing.
latest_stage = $(or $(CHECK_STAGE),$(shell last=none; previous=; \
  for stage in $(CHECK_STAGES); do file=$(BUILD_DIR)/$(1)/$$stage.def; [ -e $$file ] || break; \
  [ -z "$$previous" ] || [ ! $$file -ot $$previous ] || break; last=$$stage; previous=$$file; done; echo $$last))

# Saved stages of LEVEL after STAGE, which the search above left out
left_out = $(shell seen=; for stage in $(CHECK_STAGES); do \
  [ -n "$$seen" ] && [ -e $(BUILD_DIR)/$(1)/$$stage.def ] && echo $$stage; [ $$stage = $(2) ] && seen=1; done)

# checks_run LEVEL SCRIPT LOG: a script in the level's flow settings,
# with the open tool and a work folder of its own
checks_run = $(call flow_make,$(1)) WORK_HOME=$(CHECK_DIR)/$(1)/flow OPENROAD_EXE=$(CHECK_EXE) \
  NUM_CORES=$(CHECK_JOBS) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# ======================================================================
# Targets of each level
# ======================================================================

TARGETS_ITEMS_chase_dec = utilization slvt pins macros cells
TARGETS_ITEMS_sdfec     = channels slvt pins macros cells
TARGETS_CORNERS         = slow typical fast

# targets_session LEVEL STAGE ITEMS LOG CORNER DEF: one session, whose
# PASS and FAIL lines are printed; a failure is noted in targets.failed
targets_session = \
  TARGETS_LEVEL=$(1) TARGETS_STAGE=$(2) TARGETS_ITEMS='$(3)' TARGETS_CORNER=$(5) \
  TARGETS_DEF=$(or $(6),$(BUILD_DIR)/$(1)/$(2).def) TARGETS_NETLIST=$(BUILD_DIR)/$(1)/$(2).v \
  TARGETS_SPEF=$(wildcard $(BUILD_DIR)/$(1)/$(2).spef) TARGETS_SDC=$(CURDIR)/constraints/$(1)_func.sdc \
  $(call checks_run,$(1),scripts/check_targets.tcl,$(4)) > $(CHECK_DIR)/$(1)/$(4).log 2>&1 \
  || echo $(4) >> $(CHECK_DIR)/$(1)/targets.failed; \
  grep -E '^(PASS|FAIL|Layout:|Skew:|Error)' $(CHECK_DIR)/$(1)/$(4).log \
  || { echo "FAIL  $(4) printed no verdict, see $(CHECK_DIR)/$(1)/$(4).log"; echo $(4) >> $(CHECK_DIR)/$(1)/targets.failed; }

# The floorplan gives the starting utilization. Clock skew is asked for
# once the tree stands, one corner to a session, and routing layers once
# the layout is routed.
define targets_rules
.PHONY: check-targets-$(1)
check-targets-$(1):
	@mkdir -p $(CHECK_DIR)/$(1)
	@rm -f $(CHECK_DIR)/$(1)/targets.failed
	@echo "Targets of $(1) at stage $$(call latest_stage,$(1))$$(if $$(call left_out,$(1),$$(call latest_stage,$(1))),$$(comma) $$(call left_out,$(1),$$(call latest_stage,$(1))) left out for dates out of flow order)$$(if $$(filter $$(call latest_stage,$(1)),$(STAGES_WITH_TREE)),,$$(comma) skew not asked before the clock tree)$$(if $$(filter $$(call latest_stage,$(1)),$(STAGES_WITH_ROUTES)),,$$(comma) routing layers not asked before routing)"
	@$$(if $$(filter utilization,$$(TARGETS_ITEMS_$(1))),$$(call targets_session,$(1),floorplan,utilization,targets_start),true)
	@$$(call targets_session,$(1),$$(call latest_stage,$(1)),$$(TARGETS_ITEMS_$(1)) \
	  $$(if $$(filter $$(call latest_stage,$(1)),$(STAGES_WITH_ROUTES)),layers),targets_layout,,$$(TARGETS_LAYOUT))
	@for corner in $$(if $$(filter $$(call latest_stage,$(1)),$(STAGES_WITH_TREE)),$(TARGETS_CORNERS)); do \
	  $$(call targets_session,$(1),$$(call latest_stage,$(1)),skew,targets_skew_$$$$corner,$$$$corner,$$(TARGETS_LAYOUT)); done
	@if [ -s $(CHECK_DIR)/$(1)/targets.failed ]; then \
	  echo "Targets of $(1) failed in: $$$$(tr '\n' ' ' < $(CHECK_DIR)/$(1)/targets.failed)"; exit 1; fi
endef

$(foreach level,chase_dec sdfec,$(eval $(call targets_rules,$(level))))

# ======================================================================
# Scan shift simulation
# ======================================================================

SIM_EXE     := $(or $(shell command -v poppy),poppy-not-installed)
SCAN_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS)
SCAN_MODELS  = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(CURDIR)/tb/models/fakeregfile_64x64.sv
SCAN_SEED   ?= 1

# A shift run that has not ended after this many seconds fails
SCAN_TIMEOUT ?= 1800

# The top's chains run through the partitions, so the partition's
# netlist is read with the top's.
SCAN_NETLISTS_chase_dec = $(BUILD_DIR)/chase_dec/$(call latest_stage,chase_dec).v
SCAN_NETLISTS_sdfec     = $(BUILD_DIR)/sdfec/$(call latest_stage,sdfec).v $(SCAN_NETLISTS_chase_dec)

# Copies are named by folder and file, since both levels write final.v
copy_name = $(notdir $(patsubst %/,%,$(dir $(1))))_$(notdir $(1))

# scan_sim LEVEL DIR NETLISTS: chains traced from copies of the
# netlists, then shifted in the simulator; the simulation also runs where
# some chains fail the trace, on those that passed
define scan_sim
	@rm -rf $(2)
	@mkdir -p $(2)/netlists
	@echo "Scan shift of $(1): $(3)"
	@$(foreach netlist,$(3),cp $(netlist) $(2)/netlists/$(call copy_name,$(netlist)) &&) true
	@SCAN_DESIGN=$(1) SCAN_DIR=$(2) SCAN_LEFS='$(SCAN_LEFS)' SCAN_NETLISTS='$(foreach netlist,$(3),$(2)/netlists/$(call copy_name,$(netlist)))' SCAN_SEED=$(SCAN_SEED) \
	  SCAN_CLOCKS='$($(1)_CLOCKS)' SCAN_MODELS='$(SCAN_MODELS)' SCAN_TESTBENCH=$(CURDIR)/scripts/scan_sim_tb.sv \
	  $(CHECK_EXE) -exit -no_splash -threads $(CHECK_JOBS) scripts/scan_sim.tcl > $(2)/trace.log 2>&1 \
	  || echo trace >> $(2)/failed; \
	grep -E '^(PASS|FAIL|Scan:|Error)' $(2)/trace.log || echo trace >> $(2)/failed
	@if [ -s $(2)/scan_chains.svh ]; then \
	  cd $(2) && timeout $(SCAN_TIMEOUT) $(SIM_EXE) sim -f files.f --top scan_sim_tb -nospecify -I $(2) +stream=$(2)/scan_stream.mem \
	    --build-threads $(CHECK_JOBS) --threads 1 > $(2)/shift.log 2>&1 || echo shift >> $(2)/failed; \
	  grep -E '^(PASS|FAIL|SCAN)' $(2)/shift.log || tail -5 $(2)/shift.log; \
	  grep -q '^SCAN SHIFT PASS' $(2)/shift.log || echo shift >> $(2)/failed; \
	else echo "FAIL  shift not run, no chain traced"; echo shift >> $(2)/failed; fi
	@if [ -s $(2)/failed ]; then echo "Scan shift of $(1) failed in: $$(sort -u $(2)/failed | tr '\n' ' ')"; exit 1; fi
endef

.PHONY: scan-sim-chase_dec scan-sim-sdfec
scan-sim-chase_dec scan-sim-sdfec: scan-sim-%:
	$(call scan_sim,$*,$(CHECK_DIR)/$*/scan,$(SCAN_NETLISTS_$*))

# ======================================================================
# Flat timing across both levels
# ======================================================================

FLAT_MODES   = func shift
FLAT_CORNERS = slow fast
flat_libs    = $(if $(filter fast,$(1)),$(subst _SS_nldm,_FF_nldm,$(SYNTH_LIBS)),$(SYNTH_LIBS))

# Partition views that the top was built with
TOP_PARTITION_VIEWS ?= $(BUILD_DIR)/chase_dec/views

# flat_run VIEW MODE CORNER: the top on the partition views, or flat
flat_run = FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS='$(call flat_libs,$(3))' \
  FLAT_PARTITION_LIB=$(TOP_PARTITION_VIEWS)/chase_dec_$(3).lib \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  FLAT_INSTANCE_SPEF='$(FLAT_INSTANCE_SPEF)' FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_WIRES='$(FLAT_WIRES)' \
  FLAT_SDC=$(CURDIR)/constraints/sdfec_$(2).sdc FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2)_$(3).rpt \
  FLAT_RESULTS=$(FLAT_DIR)/$(1)_$(2)_$(3).txt FLAT_VIEW_RESULTS=$(FLAT_DIR)/partition_$(2)_$(3).txt \
  $(OPENROAD_EXE) -exit -no_splash -threads $(CHECK_JOBS) $(CURDIR)/scripts/flat_timing.tcl \
  > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1 || echo $(1)_$(2)_$(3) >> $(FLAT_DIR)/failed; \
  grep -E '^(PASS|FAIL|Flat timing:|Error)' $(FLAT_DIR)/$(1)_$(2)_$(3).log || echo $(1)_$(2)_$(3) >> $(FLAT_DIR)/failed;

# Each mode and corner in a session of its own, views first
define flat_timing
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,partition,$(mode),$(corner)) $(call flat_run,flat,$(mode),$(corner)))) true
	@if [ -s $(FLAT_DIR)/failed ]; then echo "Flat timing failed in: $$(tr '\n' ' ' < $(FLAT_DIR)/failed)"; exit 1; fi
endef

# flat_estimate LEVEL LEFS: one level's placed parasitics for a dry run
flat_estimate = FLAT_VIEW=estimate FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS='$(SYNTH_LIBS)' FLAT_LEFS='$(2)' \
  FLAT_DEF=$(BUILD_DIR)/$(1)/placed.def FLAT_SPEF_OUT=$(FLAT_DIR)/$(1)_placed.spef PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD_EXE) -exit -no_splash -threads $(CHECK_JOBS) $(CURDIR)/scripts/flat_timing.tcl \
  > $(FLAT_DIR)/estimate_$(1).log 2>&1 || { tail -5 $(FLAT_DIR)/estimate_$(1).log; exit 1; }

FLAT_FINAL = $(BUILD_DIR)/sdfec/final.v $(BUILD_DIR)/sdfec/final.spef $(BUILD_DIR)/chase_dec/final.v \
             $(BUILD_DIR)/chase_dec/final.spef $(foreach corner,$(FLAT_CORNERS),$(TOP_PARTITION_VIEWS)/chase_dec_$(corner).lib)

.PHONY: flat-timing flat-timing-placed

# Routed netlists and extracted parasitics of both levels
flat-timing: FLAT_DIR               = $(CHECK_DIR)/flat/final
flat-timing: FLAT_TOP_NETLIST       = $(BUILD_DIR)/sdfec/final.v
flat-timing: FLAT_TOP_SPEF          = $(BUILD_DIR)/sdfec/final.spef
flat-timing: FLAT_PARTITION_NETLIST = $(BUILD_DIR)/chase_dec/final.v
flat-timing: FLAT_PARTITION_SPEF    = $(BUILD_DIR)/chase_dec/final.spef
flat-timing: FLAT_CLOCKS            = propagated
flat-timing: FLAT_WIRES             = extracted parasitics
flat-timing:
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	@missing="$(filter-out $(wildcard $(FLAT_FINAL)),$(FLAT_FINAL))"; \
	if [ -n "$$missing" ]; then echo "FAIL  flat timing not built, missing:"; printf '        %s\n' $$missing; exit 1; fi
	@$(foreach level,sdfec chase_dec,if [ "$(call latest_stage,$(level))" != final ]; then \
	  echo "FAIL  flat timing not built, the final $(level) layout is older than its $(call latest_stage,$(level)) stage"; exit 1; fi;)
	$(flat_timing)

# Dry run on the placed levels, with parasitics estimated from placement
# and ideal clocks. Its figures are no sign-off result.
flat-timing-placed: FLAT_DIR               = $(CHECK_DIR)/flat/placed
flat-timing-placed: FLAT_TOP_NETLIST       = $(BUILD_DIR)/sdfec/placed.v
flat-timing-placed: FLAT_TOP_SPEF          = $(FLAT_DIR)/sdfec_placed.spef
flat-timing-placed: FLAT_PARTITION_NETLIST = $(BUILD_DIR)/chase_dec/placed.v
flat-timing-placed: FLAT_PARTITION_SPEF    = $(FLAT_DIR)/chase_dec_placed.spef
flat-timing-placed: FLAT_CLOCKS            = ideal
flat-timing-placed: FLAT_WIRES             = dry run on placed data, placement estimate, ideal clocks
flat-timing-placed:
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	@echo "Flat timing dry run: placed netlists, parasitics estimated from placement, ideal clocks"
	@$(call flat_estimate,chase_dec,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS))
	@$(call flat_estimate,sdfec,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(filter-out %/fakeregfile_64x64.lef,$(SYNTH_LEFS)) $(TOP_PARTITION_VIEWS)/chase_dec.lef)
	$(flat_timing)

# ======================================================================
# Each check on its bad input
# ======================================================================

CASE_DIR = $(CHECK_DIR)/cases

# expect_fail NAME LOG PATTERNS: the run in LOG must have failed, and
# print a line matching each pattern
define expect_fail
	@if [ ! -e $(2).failed ]; then echo "$(1): the check passed its bad input"; exit 1; fi
	@$(foreach pattern,$(3),grep -E -q '$(pattern)' $(2) || { echo "$(1): no line matches '$(pattern)', see $(2)"; exit 1; };)
	@echo "$(1): failed as expected"
endef

# hold_cells_case LEVEL SPEF NAME: the hold cell count of the partition's
# final layout with the given level and parasitics
hold_cells_case = HOLD_LEVEL=$(1) HOLD_CORNER=FF HOLD_DATABASE=$(BUILD_DIR)/chase_dec/final.def \
  HOLD_LEF_FILES='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS)' \
  HOLD_SPEF=$(2) HOLD_LIB_FILES='$(call class_libs,FF)' HOLD_SDC_FILES=constraints/chase_dec_func.sdc \
  HOLD_REPORT=$(CASE_DIR)/hold_cells_$(3).txt HOLD_ENDS=$(CASE_DIR)/hold_cells_$(3).csv \
  $(CHECK_EXE) -exit -no_splash scripts/hold_cells.tcl > $(CASE_DIR)/hold_cells_$(3).log 2>&1 \
  || touch $(CASE_DIR)/hold_cells_$(3).log.failed

.PHONY: checks-fail
checks-fail:
	@rm -rf $(CASE_DIR)
	@mkdir -p $(CASE_DIR)

	@echo "Targets: partition layout with a turned SRAM and half its cells in SLVT"
	@CASE_DEF_IN=$(BUILD_DIR)/chase_dec/$(call latest_stage,chase_dec).def CASE_DEF_OUT=$(CASE_DIR)/chase_dec_faults.def \
	  $(call checks_run,chase_dec,tests/cases/targets_faults.tcl,targets_faults) > $(CASE_DIR)/targets_faults.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/targets_faults.log; exit 1; }
	@$(MAKE) --no-print-directory check-targets-chase_dec CHECK_DIR=$(CASE_DIR)/targets CHECK_STAGE=placed \
	  TARGETS_LAYOUT=$(CASE_DIR)/chase_dec_faults.def > $(CASE_DIR)/targets.log 2>&1 || touch $(CASE_DIR)/targets.log.failed
	@grep -E '^(PASS|FAIL)' $(CASE_DIR)/targets.log
	$(call expect_fail,Targets,$(CASE_DIR)/targets.log,^FAIL\s+macro_orientation.*R0\sR0\sMY\sR0 ^FAIL\s+slvt_share ^PASS\s+pin_sides)

	@echo "Scan shift: partition netlist with two chain cells swapped and a scan enable tied low"
	@CASE_FAULT=chains CASE_LEFS='$(SCAN_LEFS)' CASE_NETLIST=$(SCAN_NETLISTS_chase_dec) CASE_OUT=$(CASE_DIR)/chase_dec_chains.v \
	  $(CHECK_EXE) -exit -no_splash tests/cases/scan_faults.tcl > $(CASE_DIR)/scan_chains_case.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/scan_chains_case.log; exit 1; }
	@grep '^Case:' $(CASE_DIR)/scan_chains_case.log
	@$(MAKE) --no-print-directory scan-sim-chase_dec CHECK_DIR=$(CASE_DIR)/chains \
	  SCAN_NETLISTS_chase_dec=$(CASE_DIR)/chase_dec_chains.v > $(CASE_DIR)/scan_chains.log 2>&1 || touch $(CASE_DIR)/scan_chains.log.failed
	@grep -E '^(PASS|FAIL|SCAN)' $(CASE_DIR)/scan_chains.log
	$(call expect_fail,Scan shift,$(CASE_DIR)/scan_chains.log,^FAIL\s+flip_flops_on_chains.*2\son\sno\schain ^FAIL\s+shift_chain_2 ^PASS\s+shift_chain_1 ^PASS\s+shift_chain_3)

	@echo "Scan shift: partition netlist whose reset flip-flops are cleared by a chain cell"
	@CASE_FAULT=reset CASE_LEFS='$(SCAN_LEFS)' CASE_NETLIST=$(SCAN_NETLISTS_chase_dec) CASE_OUT=$(CASE_DIR)/chase_dec_reset.v \
	  $(CHECK_EXE) -exit -no_splash tests/cases/scan_faults.tcl > $(CASE_DIR)/scan_reset_case.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/scan_reset_case.log; exit 1; }
	@grep '^Case:' $(CASE_DIR)/scan_reset_case.log
	@$(MAKE) --no-print-directory scan-sim-chase_dec CHECK_DIR=$(CASE_DIR)/reset \
	  SCAN_NETLISTS_chase_dec=$(CASE_DIR)/chase_dec_reset.v > $(CASE_DIR)/scan_reset.log 2>&1 || touch $(CASE_DIR)/scan_reset.log.failed
	@grep -E '^(PASS|FAIL|SCAN|Scan: [0-9])' $(CASE_DIR)/scan_reset.log
	$(call expect_fail,Scan shift,$(CASE_DIR)/scan_reset.log,^Scan:\s1\ssynchronizer ^FAIL\s+shift_chain)

	@echo "Flat timing: one partition's parasitics scaled by 50, placed data"
	@$(MAKE) --no-print-directory flat-timing-placed CHECK_DIR=$(CASE_DIR)/flat_reference FLAT_MODES=func FLAT_CORNERS=slow \
	  > $(CASE_DIR)/flat_reference.log 2>&1 || true
	@CASE_SCALE=50 CASE_SPEF_IN=$(CASE_DIR)/flat_reference/flat/placed/chase_dec_placed.spef CASE_SPEF_OUT=$(CASE_DIR)/chase_dec_slow.spef \
	  tclsh tests/cases/flat_slow_partition.tcl
	@$(MAKE) --no-print-directory flat-timing-placed CHECK_DIR=$(CASE_DIR)/flat FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_INSTANCE_SPEF='u_dec3 $(CASE_DIR)/chase_dec_slow.spef' > $(CASE_DIR)/flat.log 2>&1 || touch $(CASE_DIR)/flat.log.failed
	@grep -E '^(PASS|FAIL|Flat timing: flat_)' $(CASE_DIR)/flat.log
	$(call expect_fail,Flat timing,$(CASE_DIR)/flat.log,^FAIL\s+flat_func_slow_setup ^Flat\stiming:\sflat_func_slow_setup\sworst.*u_dec3/)

	@echo "Hold cells: the partition's layout read as the top, then without its parasitics, then with a setup limit that is no number"
	@$(call hold_cells_case,sdfec,$(BUILD_DIR)/chase_dec/final.spef,level)
	$(call expect_fail,Hold cells,$(CASE_DIR)/hold_cells_level.log,^FAIL\shold_cells:\sthe\sdatabase\sholds\schase_dec,\snot\ssdfec)
	@$(call hold_cells_case,chase_dec,$(CASE_DIR)/no_such.spef,spef)
	$(call expect_fail,Hold cells,$(CASE_DIR)/hold_cells_spef.log,^FAIL\shold_cells:\scannot\sread.*no_such.spef)
	@HOLD_SETUP_LIMIT_PS=thirty $(call hold_cells_case,chase_dec,$(BUILD_DIR)/chase_dec/final.spef,limit)
	$(call expect_fail,Hold cells,$(CASE_DIR)/hold_cells_limit.log,^FAIL\shold_cells:\sHOLD_SETUP_LIMIT_PS\sis\snot\sa\snumber)
