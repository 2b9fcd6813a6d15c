# ----------------------------------------------------------------------
# eco.mk
# Equivalence of the ECO netlists with the frozen ones
# ----------------------------------------------------------------------

# Partitions at the top are boxes, compared at their pins by the
# frozen partition's view
ECO_EQUIV_LIBS_chase_dec =
ECO_EQUIV_LIBS_sdfec     = $(BUILD_DIR)/chase_dec/views/chase_dec_slow.lib

# netlist_equivalence LEVEL GOLDEN REVISED NAME: two netlists of LEVEL
# in build/LEVEL_eco/equiv/NAME, register by register. Scan stays in
# both, since the ECO keeps the chains.
define netlist_equivalence
	$(call netlist_job,$(1),$(2),$(3),$(4))
	@cd $(EQUIV_ROOT)/$(1)_eco/equiv/$(4) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*[^:]*' $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)/run.log
endef

# netlist_difference LEVEL GOLDEN REVISED NAME: the same job, which
# must end in a difference (exit 1). A pass, no answer or a refused
# input fails.
define netlist_difference
	$(call netlist_job,$(1),$(2),$(3),$(4))
	@cd $(EQUIV_ROOT)/$(1)_eco/equiv/$(4) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; echo $$? > exit.txt; }
	@grep -o 'Verdict: [A-Z-]*[^:]*' $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)/run.log || tail -5 $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)/run.log
	@[ "$$(cat $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)/exit.txt)" = 1 ] \
	  || { echo "Equivalence of $(3) ended with exit $$(cat $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)/exit.txt), not a difference"; exit 1; }
endef

# netlist_job LEVEL GOLDEN REVISED NAME: inputs and job file
define netlist_job
	@rm -rf $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)
	@mkdir -p $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)/in
	@echo "Equivalence of $(3) with $(2) in $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)"
	@cp $(2) $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)/in/golden.v
	@cp $(3) $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)/in/revised.v
	@printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/revised.v']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(call yaml_list,$(SYNTH_LIBS) $(ECO_EQUIV_LIBS_$(1)))]" \
	  "registers: paired" \
	  "mode: strict" \
	  "clock: [$(call yaml_list,$($(1)_CLOCKS))]" \
	  "$(if $(word 2,$($(1)_CLOCKS)),control_rule: off)" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(EQUIV_ROOT)/$(1)_eco/equiv/$(4)/job.yaml
endef
