# ----------------------------------------------------------------------
# grade.mk
# Speed grades of the block
# ----------------------------------------------------------------------

# make GRADE=1100 TARGET builds TARGET for the 1.1 GHz grade in
# build/1100, and TARGET-1100 does the same from the product's make. A
# grade keeps the product's RTL, outline, pins and macro placement, and
# is built on the updated kit from synthesis on.
GRADES = 1100
GRADE ?=

ifneq ($(filter-out $(GRADES),$(GRADE)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif

# The product's build, which a grade's checks compare with
PRODUCT_BUILD_DIR = $(CURDIR)/build

# Period and port budgets, read ahead of each level's constraints
GRADE_SDC = $(if $(GRADE),constraints/grade_$(GRADE).sdc)

# Cells, wire RC and extraction rules of the updated kit
GRADE_DONT_USE  = $(if $(GRADE),$(ECO_DONT_USE),$(PROJECT_DONT_USE))
GRADE_LAYOUT_DONT_USE = $(GRADE_DONT_USE) $(HOLD_DELAY_CELLS)
GRADE_RC        = $(if $(GRADE),$(KIT_LAYER_RC),$(PLATFORM_DIR)/setRC.tcl)
GRADE_KIT_FILES = $(if $(GRADE),$(KIT_FILES))
GRADE_FLOW_ARGS = $(if $(GRADE),GRADE=$(GRADE) RCX_RULES=$(KIT_RCX_RULES) LAYER_PARASITICS_FILE=$(KIT_LAYER_RC))

# The flow's constraints and the own checks read the grade's file from
# the environment
ifneq ($(GRADE),)
export GRADE_CONSTRAINTS = $(CURDIR)/$(GRADE_SDC)
endif

# Flow settings of the grade, by level
GRADE_FLOW_FILES = $(if $(GRADE),$(wildcard flow/*/grade_$(GRADE).mk))

# Sign-off configuration of a level
signoff_config = signoff/$(1)$(if $(GRADE),_$(GRADE)).toml

# The four-state run near the grade's period, and the picture of its top.
# The testbench keeps time in ps and toggles its clock every half period,
# so 0.909 ns runs at 0.910 ns while the bench counts cycles by 0.909 ns,
# and its reset checks drift a cycle in about 900. 0.908 ns is the nearest
# period at or below the grade's that it keeps exactly.
ifneq ($(GRADE),)
CORE_PERIOD = 0.908
DOC_PICTURE = $(CURDIR)/runs/sdfec_$(GRADE)_layout.png
endif

# ======================================================================
# Targets of a grade
# ======================================================================

# BUILD_DIR is set from GRADE by the Makefile, so it is not passed on.
# The product's make exports the folder of the partition views that its
# top reads, which the grade's make would otherwise take for its own: the
# first release run of the grade built its top on the product's partition.
$(foreach grade,$(GRADES),$(eval %-$(grade): ; @env -u PARTITION_VIEW_DIR $$(MAKE) --no-print-directory GRADE=$(grade) $$*))

# ======================================================================
# Checks of a grade against the product
# ======================================================================

# A grade's final netlists must hold none of the barred cells, and its
# macros must stand where the product's frozen layout has them. Its
# outline, pins and pin order are held by its sign-off ([frozen]).
ifneq ($(GRADE),)
.PHONY: check-barred-chase_dec check-barred-sdfec check-macros-chase_dec check-macros-sdfec
check-barred-chase_dec:
	@$(call check_barred,$(BUILD_DIR)/chase_dec/final.v,$(PRODUCT_BUILD_DIR)/chase_dec/final.v)

check-barred-sdfec:
	@$(call check_barred,$(BUILD_DIR)/sdfec/final.v $(BUILD_DIR)/chase_dec/final.v, \
	  $(PRODUCT_BUILD_DIR)/sdfec/final.v $(PRODUCT_BUILD_DIR)/chase_dec/final.v)

check-macros-chase_dec check-macros-sdfec: check-macros-%:
	@$(call check_macros,$*,$(BUILD_DIR)/$*/final.def,$(PRODUCT_BUILD_DIR)/$*/final.def)
endif

# ======================================================================
# Hand-off of a grade
# ======================================================================

# The same files as the product's, with the grade's constraints ahead of
# each level's in its SDC
ifneq ($(GRADE),)
.PHONY: handoff-grade
handoff-grade:
	$(call handoff_level,chase_dec,chase_dec,$(HANDOFF_GRADE_DIR)/chase_dec)
	cp $(BUILD_DIR)/chase_dec/views/chase_dec.lef $(BUILD_DIR)/chase_dec/views/chase_dec_*.lib $(HANDOFF_GRADE_DIR)/chase_dec/
	$(call handoff_level,sdfec,sdfec,$(HANDOFF_GRADE_DIR)/sdfec)
	$(call top_views,sdfec,$(HANDOFF_GRADE_DIR)/sdfec)
endif

# ======================================================================
# Closure ECO
# ======================================================================

# The last misses of a routed level are repaired on its extracted wires
# by the kit update's ECO script, the product's with the installed kit's
# rules and its own don't-use list, which bar nothing, and a grade's with
# the updated kit's, where it finds no barred cell. Only the ends that
# miss the margin are repaired: padding the rest took 462 hold cells in
# one partition for 0.6 ps. The flow's placement estimate reads the delay
# of long data wires higher than extraction does (a scan port's buffer
# and its wire: 51 ps against 35 ps at FF), so hold that the flow
# repaired to its margin can end below it. Sign-off reads hold at FF
# lower than the ECO's extraction by up to 2.8 ps in the partition, where
# the grade's partition closed to 7 ps signed off at 5.1 ps, and by 2.5 ps
# on most in_ registers at the top, up to 6.7 ps on one branch of them
# (runs/r15_hold_cells.rst). The margins cover the partition's distance
# and the top's usual one above the 6 ps kept; the top's worst branch is
# left to sign-off's own figure.
CLOSURE_SETUP_MARGIN           = 10
CLOSURE_HOLD_MARGIN_chase_dec  = 9
CLOSURE_HOLD_MARGIN_sdfec      = 10
CLOSURE_ROUNDS                 = 3
CLOSURE_REPAIR_ARGS            = $(TOP_HOLD_REPAIR_ARGS)
CLOSURE_RCX_RULES  = $(if $(GRADE),$(KIT_RCX_RULES),$(PLATFORM_DIR)/rcx_patterns.rules)
CLOSURE_LAYER_RC   = $(if $(GRADE),$(KIT_LAYER_RC),$(PLATFORM_DIR)/setRC.tcl)
CLOSURE_DONT_USE   = $(if $(GRADE),$(ECO_DONT_USE),$(PROJECT_DONT_USE)) $(HOLD_DELAY_CELLS)
CLOSURE_BARRED     = $(if $(GRADE),$(ECO_BARRED))
CLOSURE_KIT_FILES  = $(if $(GRADE),$(KIT_FILES),$(CLOSURE_RCX_RULES) $(CLOSURE_LAYER_RC))

define closure_rules
$(BUILD_DIR)/$(1)/closed.stamp: $(BUILD_DIR)/$(1)/routed.odb FORCE
	$$(call stamp,$$< $(BUILD_DIR)/$(1)/routed.sdc flow/eco/eco.tcl flow/scripts/via_resistance.tcl flow/scripts/delay_cells.tcl $(CLOSURE_KIT_FILES) flow/grade.mk,$(TOOL_VERSIONS) \
	  $(CLOSURE_SETUP_MARGIN) $(CLOSURE_HOLD_MARGIN_$(1)) $(CLOSURE_ROUNDS) $(CLOSURE_REPAIR_ARGS) $(CLOSURE_BARRED))

$(BUILD_DIR)/$(1)/closed.odb: $(BUILD_DIR)/$(1)/closed.stamp
	@rm -rf $(BUILD_DIR)/$(1)/reports/closure
	@mkdir -p $(BUILD_DIR)/$(1)/reports/closure
	@echo "Closure ECO of $(1), log in $(BUILD_DIR)/$(1)/reports/closure/closure.log"
	ECO_FROZEN_DATABASE=$(BUILD_DIR)/$(1)/routed.odb ECO_FROZEN_SDC=$(BUILD_DIR)/$(1)/routed.sdc \
	  ECO_DONT_USE='$$(strip $$(CLOSURE_DONT_USE))' ECO_BARRED='$(CLOSURE_BARRED)' ECO_REPORT_DIR=$(BUILD_DIR)/$(1)/reports/closure \
	  ECO_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(CLOSURE_HOLD_MARGIN_$(1)) ECO_ROUNDS=$(CLOSURE_ROUNDS) \
	  ECO_REPAIR_ARGS='$(CLOSURE_REPAIR_ARGS)' RCX_RULES=$(CLOSURE_RCX_RULES) LAYER_PARASITICS_FILE=$(CLOSURE_LAYER_RC) \
	  $$(call flow_run,$(1),flow/eco/eco.tcl) > $(BUILD_DIR)/$(1)/reports/closure/closure.log 2>&1 \
	  || { grep -E '^(ECO|Error|\[ERROR)' $(BUILD_DIR)/$(1)/reports/closure/closure.log | tail -30; exit 1; }
	cp $(call flow_results,$(1))/6_1_fill.odb $(BUILD_DIR)/$(1)/closed.odb
	cp $(BUILD_DIR)/$(1)/routed.sdc $(BUILD_DIR)/$(1)/closed.sdc
	@cat $(BUILD_DIR)/$(1)/reports/closure/eco_summary.txt
endef

$(foreach level,chase_dec sdfec,$(eval $(call closure_rules,$(level))))

.PHONY: closed-chase_dec closed-sdfec
closed-chase_dec closed-sdfec: closed-%: $(BUILD_DIR)/%/closed.odb

# ======================================================================
# Targets of a grade
# ======================================================================

# The product's frozen netlists keep the barred cells for the kit
# update, which its targets count. A grade holds none, which
# check-barred holds.
ifneq ($(GRADE),)
TARGETS_ITEMS_chase_dec := $(filter-out cells,$(TARGETS_ITEMS_chase_dec))
TARGETS_ITEMS_sdfec     := $(filter-out cells,$(TARGETS_ITEMS_sdfec))
endif
