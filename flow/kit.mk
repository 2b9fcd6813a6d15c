# ----------------------------------------------------------------------
# kit.mk
# Late kit update and the checks of the ECO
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
KIT_RCX_RULES = $(KIT_DIR)/rcx/rcx_patterns.rules
KIT_FILES     = $(KIT_DONT_USE) $(KIT_LAYER_RC) $(KIT_RCX_RULES)

# Read where it is used, so that only a rule that needs the list stops
# when the update has not been made
ECO_DONT_USE = $(if $(wildcard $(KIT_DONT_USE)),$(shell grep -v '^#' $(KIT_DONT_USE)),$(error $(KIT_DONT_USE) is missing, run make kit-update))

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
