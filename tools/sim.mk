# ----------------------------------------------------------------------
# sim.mk
# Simulator targets for the model, bench and four-state runs
# ----------------------------------------------------------------------

# The sign-off command builds the bench itself and takes the clock gate
# cell from the kit. These targets are for work between its runs, and
# bring their own cell model.

SIM_BUILD  ?= $(BUILD_DIR)/sim
SIM_JOBS   ?= 3
SIM_DESIGN ?= design.json
SIM_SEED   ?= 1
XSTATE_RUN ?= +test=core_reset +seed=6

design_list  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))$(1)))')
RTL_FILES    = $(call design_list,["files"])
BENCH_FILES  = $(call design_list,["bench"]["files"])
CELL_MODELS  = $(wildcard tb/models/ICG*.sv) tb/models/fakeregfile_64x64.sv
CORE_PERIOD  = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')

VERILATOR_FLAGS = --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
                  --x-initial unique --x-assign unique \
                  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

.PHONY: sim-model sim-bench sim-xstate

# ======================================================================
# Reference model test
# ======================================================================

sim-model:
	mkdir -p $(SIM_BUILD)/model
	poppy sim model/fec_model_pkg.sv model/model_tb.sv --top model_tb --seed $(SIM_SEED) \
	  --threads 2 --build-threads 2 --cache $(SIM_BUILD)/model/poppy

# ======================================================================
# Bench runs, one for each plusargs entry
# ======================================================================

$(SIM_BUILD)/bench/bench: $(RTL_FILES) $(BENCH_FILES) $(CELL_MODELS)
	mkdir -p $(SIM_BUILD)/bench
	verilator $(VERILATOR_FLAGS) --top-module sdfec_tb --Mdir $(SIM_BUILD)/bench -o bench \
	  $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES)

sim-bench: $(SIM_BUILD)/bench/bench
	@python3 -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))' | \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	  start=$$(date +%s.%N); \
	  $(SIM_BUILD)/bench/bench $$args +period_ns=$(CORE_PERIOD) > $(SIM_BUILD)/bench/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep "^BENCH " $(SIM_BUILD)/bench/$$name.log | tail -1); \
	  printf '%-32s %-11s %6.2f s\n' "$$name" "$${verdict:-no verdict}" "$$seconds"; \
	done

# ======================================================================
# Four-state run: no control output unknown after reset
# ======================================================================

sim-xstate:
	mkdir -p $(SIM_BUILD)/xstate
	printf '%s\n' $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES) > $(SIM_BUILD)/xstate/files.f
	poppy sim -f $(SIM_BUILD)/xstate/files.f --top sdfec_tb --seed $(SIM_SEED) \
	  --build-threads $(SIM_JOBS) --threads 1 \
	  $(XSTATE_RUN) +period_ns=$(CORE_PERIOD) | tee $(SIM_BUILD)/xstate/run.log
	grep -q '^BENCH PASS' $(SIM_BUILD)/xstate/run.log
