# ----------------------------------------------------------------------
# kit.mk
# Kit update, ECO checks and pin order
# ----------------------------------------------------------------------

# ======================================================================
# Kit update
# ======================================================================

# Changes of the update, as given in the specification, section 11.1.
# The averaged wire RC that the flow uses before routing takes the
# larger rise, because most short nets run on M2 and M3.
KIT_BARRED         = XOR2xp5 XNOR2xp5 MAJIxp5
KIT_VTS            = R L SL
KIT_CAP_SCALE      = M1 1.12 M2 1.12 M3 1.12 M4 1.08 M5 1.08 M6 1.08 M7 1.08
KIT_WIRE_CAP_SCALE = 1.12

# Sources in the installed kit
KIT_SET_RC    ?= $(PLATFORM_DIR)/setRC.tcl
KIT_RCX_IN    ?= $(PLATFORM_DIR)/rcx_patterns.rules
KIT_CELL_LEFS  = $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Results, all under build/kit
KIT_DIR       = $(BUILD_DIR)/kit
KIT_DONT_USE  = $(KIT_DIR)/dont_use.txt
KIT_LAYER_RC  = $(KIT_DIR)/layer_rc.tcl
KIT_RCX_RULES = $(KIT_DIR)/rcx/$(notdir $(KIT_RCX_IN))
KIT_FILES     = $(KIT_DONT_USE) $(KIT_LAYER_RC) $(KIT_RCX_RULES)

# Read where it is used, so that only a rule that needs the list stops
# when the update has not been made
ECO_DONT_USE = $(if $(wildcard $(KIT_DONT_USE)),$(shell cat $(KIT_DONT_USE)),$(error $(KIT_DONT_USE) is missing, run make kit-update))

KIT_SETTINGS = $(PROJECT_DONT_USE) | $(KIT_BARRED) | $(KIT_VTS) | $(KIT_CAP_SCALE) | $(KIT_WIRE_CAP_SCALE)

# kit_update DIR SET_RC RULES: the update into DIR, log in DIR/kit_update.log
kit_update = mkdir -p $(1) && KIT_DIR=$(1) KIT_SET_RC=$(2) KIT_RCX_IN=$(3) KIT_CAP_SCALE='$(KIT_CAP_SCALE)' \
  KIT_WIRE_CAP_SCALE=$(KIT_WIRE_CAP_SCALE) KIT_FROZEN_DONT_USE='$(PROJECT_DONT_USE)' \
  KIT_BARRED='$(KIT_BARRED)' KIT_VTS='$(KIT_VTS)' KIT_CELL_LEFS='$(KIT_CELL_LEFS)' \
  tclsh scripts/kit_update.tcl > $(1)/kit_update.log 2>&1

$(KIT_DIR)/kit.stamp: FORCE
	$(call stamp,scripts/kit_update.tcl $(KIT_SET_RC) $(KIT_RCX_IN) $(KIT_CELL_LEFS),$(KIT_SETTINGS))

$(KIT_FILES) &: $(KIT_DIR)/kit.stamp
	@$(call kit_update,$(KIT_DIR),$(KIT_SET_RC),$(KIT_RCX_IN)) || { cat $(KIT_DIR)/kit_update.log; exit 1; }
	@cat $(KIT_DIR)/kit_update.log

.PHONY: kit-update check-kit-fails
kit-update: $(KIT_FILES)

# The update must stop on a layer RC file without M5 and on rules
# without Metal 6, and leave no result behind
KIT_CASE_DIR = $(BUILD_DIR)/checks/cases/kit

check-kit-fails:
	@rm -rf $(KIT_CASE_DIR)
	@echo "Kit update: layer RC without M5"
	@if $(call kit_update,$(KIT_CASE_DIR)/rc,tests/cases/kit_rc_no_m5.tcl,$(KIT_RCX_IN)); then \
	  echo "The kit update passed tests/cases/kit_rc_no_m5.tcl"; exit 1; fi
	@cat $(KIT_CASE_DIR)/rc/kit_update.log
	@grep -q '^Kit: tests/cases/kit_rc_no_m5.tcl sets no capacitance of M5$$' $(KIT_CASE_DIR)/rc/kit_update.log \
	  || { echo "The kit update failed, but not on the missing M5"; exit 1; }
	@echo "Kit update: extraction rules without Metal 6"
	@if $(call kit_update,$(KIT_CASE_DIR)/rules,$(KIT_SET_RC),tests/cases/kit_rules_no_m6.rules); then \
	  echo "The kit update passed tests/cases/kit_rules_no_m6.rules"; exit 1; fi
	@cat $(KIT_CASE_DIR)/rules/kit_update.log
	@grep -q '^Kit: tests/cases/kit_rules_no_m6.rules has no capacitance table of M6 (Metal 6)$$' $(KIT_CASE_DIR)/rules/kit_update.log \
	  || { echo "The kit update failed, but not on the missing Metal 6"; exit 1; }
	@left="$$(find $(KIT_CASE_DIR) -type f ! -name kit_update.log)"; \
	  if [ -n "$$left" ]; then echo "The failed kit update left $$left"; exit 1; fi
	@echo "Kit update: failed as expected on both cases"

# ======================================================================
# Checks of the ECO layouts
# ======================================================================

KIT_BARRED_CELLS = $(foreach vt,$(KIT_VTS),$(foreach cell,$(KIT_BARRED),$(cell)_ASAP7_75t_$(vt)))

# The top's netlist holds the partitions as instances, so the partition's
# netlist is read with it.
BARRED_ECO_chase_dec    = $(BUILD_DIR)/chase_dec_eco/final.v
BARRED_ECO_sdfec        = $(BUILD_DIR)/sdfec_eco/final.v $(BUILD_DIR)/chase_dec_eco/final.v
BARRED_FROZEN_chase_dec = $(BUILD_DIR)/chase_dec/final.v
BARRED_FROZEN_sdfec     = $(BUILD_DIR)/sdfec/final.v $(BUILD_DIR)/chase_dec/final.v

MACRO_MASTERS_chase_dec = fakeregfile_64x64
MACRO_MASTERS_sdfec     = chase_dec
MACRO_COUNT_chase_dec   = 4
MACRO_COUNT_sdfec       = 8

# check_barred NETLISTS FROZEN
check_barred = BARRED_CELLS='$(KIT_BARRED_CELLS)' BARRED_NETLISTS='$(1)' BARRED_FROZEN='$(2)' tclsh scripts/check_barred.tcl

# check_macros LEVEL DEF FROZEN
check_macros = MACROS_MASTERS='$(MACRO_MASTERS_$(1))' MACROS_COUNT=$(MACRO_COUNT_$(1)) MACROS_ECO=$(2) MACROS_FROZEN=$(3) \
  tclsh scripts/check_macros.tcl

# The files are read as they stand, and a missing one fails the check
# rather than starting an ECO run.
define eco_check_rules
.PHONY: check-barred-$(1)_eco check-macros-$(1)_eco
check-barred-$(1)_eco:
	@$$(call check_barred,$(BARRED_ECO_$(1)),$(BARRED_FROZEN_$(1)))

check-macros-$(1)_eco:
	@$$(call check_macros,$(1),$(BUILD_DIR)/$(1)_eco/final.def,$(BUILD_DIR)/$(1)/final.def)
endef

$(foreach level,chase_dec sdfec,$(eval $(call eco_check_rules,$(level))))

# ======================================================================
# Each check on its bad input
# ======================================================================

ECO_CASE_DIR = $(BUILD_DIR)/checks/cases/eco

# case_fails NAME LOG COMMAND PATTERN: COMMAND must fail and print a line
# matching PATTERN
define case_fails
	@if $(3) > $(2) 2>&1; then cat $(2); echo "$(1): the check passed its bad input"; exit 1; fi
	@grep -E '^(PASS|FAIL|\[ERROR)' $(2) || true
	@grep -E -q '$(strip $(4))' $(2) || { echo "$(1): failed, but no line matches '$(strip $(4))'"; exit 1; }
	@echo "$(1): failed as expected"
endef

.PHONY: check-barred-fails check-macros-fails check-pin-order-fails
check-barred-fails:
	@rm -rf $(ECO_CASE_DIR)/barred
	@mkdir -p $(ECO_CASE_DIR)/barred
	$(call case_fails,Barred cells in a netlist,$(ECO_CASE_DIR)/barred/barred.log, \
	  $(call check_barred,tests/cases/kit_barred.v,$(BARRED_FROZEN_chase_dec)), \
	  ^FAIL +barred_cells +cases/kit_barred.v. 4 cells: MAJIxp5_ASAP7_75t_R 1. XNOR2xp5_ASAP7_75t_SL 1$$)
	$(call case_fails,Statement that is no cell,$(ECO_CASE_DIR)/barred/unparsed.log, \
	  $(call check_barred,tests/cases/kit_unparsed.v,$(BARRED_FROZEN_chase_dec)), \
	  ^FAIL +netlist_read +tests/cases/kit_unparsed.v: statement 6 is not understood)
	$(call case_fails,Missing netlist,$(ECO_CASE_DIR)/barred/missing.log, \
	  $(call check_barred,$(ECO_CASE_DIR)/barred/none.v,$(BARRED_FROZEN_chase_dec)), \
	  ^FAIL +netlist_read +no netlist at )

# The bad layouts are made from the frozen partition
check-macros-fails:
	@rm -rf $(ECO_CASE_DIR)/macros
	@mkdir -p $(ECO_CASE_DIR)/macros
	@$(foreach fault,moved cut,CASE_DEF_IN=$(BUILD_DIR)/chase_dec/final.def CASE_DEF_OUT=$(ECO_CASE_DIR)/macros/$(fault).def \
	  CASE_MASTER=fakeregfile_64x64 CASE_FAULT=$(fault) tclsh tests/cases/kit_macro_faults.tcl &&) true
	$(call case_fails,Moved and turned SRAM,$(ECO_CASE_DIR)/macros/moved.log, \
	  $(call check_macros,chase_dec,$(ECO_CASE_DIR)/macros/moved.def,$(BUILD_DIR)/chase_dec/final.def), \
	  ^FAIL +macro_place .* FN. frozen .* N$$)
	@[ $$(grep -c -E '^FAIL +macro_place ' $(ECO_CASE_DIR)/macros/moved.log) -eq 2 ] \
	  || { echo "Moved and turned SRAM: not exactly two macros failed"; exit 1; }
	$(call case_fails,Component that does not parse,$(ECO_CASE_DIR)/macros/cut.log, \
	  $(call check_macros,chase_dec,$(ECO_CASE_DIR)/macros/cut.def,$(BUILD_DIR)/chase_dec/final.def), \
	  ^FAIL +eco_read .*is not understood)
	$(call case_fails,Missing layout,$(ECO_CASE_DIR)/macros/missing.log, \
	  $(call check_macros,chase_dec,$(ECO_CASE_DIR)/macros/none.def,$(BUILD_DIR)/chase_dec/final.def), \
	  ^FAIL +eco_read +no layout at )

# ======================================================================
# Pin order
# ======================================================================

# The pin order of a level, written once from its frozen floorplan into
# flow/LEVEL/pin_order.tcl, which the pin scripts read
define pin_order_rules
.PHONY: pin-order-$(1)
pin-order-$(1):
	@mkdir -p $(BUILD_DIR)/$(1)/reports
	PIN_ORDER_DEF=$(BUILD_DIR)/$(1)/floorplan.def PIN_ORDER_OUT=$(CURDIR)/flow/$(1)/pin_order.tcl \
	  $$(call check_run,$(1),scripts/pin_order.tcl) > $(BUILD_DIR)/$(1)/reports/pin_order.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/reports/pin_order.log; exit 1; }
	@grep '^Pin order:' $(BUILD_DIR)/$(1)/reports/pin_order.log
endef

$(foreach level,chase_dec sdfec,$(eval $(call pin_order_rules,$(level))))

# The partition's pin script must refuse an order with cw_valid on the
# east edge
check-pin-order-fails: $(BUILD_DIR)/chase_dec/floorplan.odb
	@rm -rf $(ECO_CASE_DIR)/pins
	@mkdir -p $(ECO_CASE_DIR)/pins
	$(call case_fails,Pin order with a moved pin,$(ECO_CASE_DIR)/pins/moved.log, \
	  CASE_ORDER=$(ECO_CASE_DIR)/pins/pin_order.tcl CASE_DATABASE=$(BUILD_DIR)/chase_dec/floorplan.odb \
	  $(call flow_run,chase_dec,tests/cases/kit_pin_order_moved.tcl), \
	  Pins: cw_valid on the east edge fits none of dec_.)

