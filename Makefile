SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TOP := uoq
BUILD := build

# The variant: the standard outline at 800 MHz, or one chosen by name, with
# its own settings file (flow/settings/VARIANT.tcl) and its own build folder
# (build/VARIANT): the compact derivative (compact) and the 900 MHz speed
# grade of the standard outline (900). The variant names the outline the
# layout is drawn in and the speed grade it is timed at.
VARIANT ?= standard
VARIANTS := standard compact 900
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT=$(VARIANT) is none of $(VARIANTS))
endif
ifeq ($(origin OUTLINE),command line)
$(error OUTLINE follows from VARIANT: choose the compact derivative with VARIANT=compact)
endif
ifeq ($(VARIANT),standard)
VARIANT_DIR := $(BUILD)
VARIANT_FILES :=
else
VARIANT_DIR := $(BUILD)/$(VARIANT)
VARIANT_FILES := flow/settings/$(VARIANT).tcl
endif
VARIANT_SETTINGS := flow/settings/variant.tcl $(VARIANT_FILES)
OUTLINE := $(if $(filter compact,$(VARIANT)),compact,standard)
GRADE := $(if $(filter 900,$(VARIANT)),900,800)
export VARIANT OUTLINE GRADE

include flow/platform/platform.mk

# sources, as design.json names them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# the speed grade's constraints, whose period and budgets uoq_grades.sdc sets
GRADE_NAME := $(if $(filter-out 800,$(GRADE)),_$(GRADE))
SDC_FUNC := constraints/uoq$(GRADE_NAME)_func.sdc
SDC_SHIFT := constraints/uoq$(GRADE_NAME)_shift.sdc
SDC_VIEWS := constraints/uoq$(GRADE_NAME)_views.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
export SDC_FUNC SDC_SHIFT SDC_VIEWS

# Synthesis is shared by the layouts of one speed grade.
SYNTH_DIR ?= $(if $(GRADE_NAME),$(VARIANT_DIR),$(BUILD))/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
export SYNTH_NETLIST

# A stage depends on the digest of its inputs, which is rewritten only when
# their content changes, so a new time stamp alone reruns nothing.
# $(call digest,FILE,INPUTS,TEXT)
define digest
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

.PHONY: all platform synth equivalence test FORCE

all: platform synth

# reduced-stack platform
platform: $(PLATFORM_STAMP)

KIT_INPUTS := $(addprefix $(KIT_DIR)/,lef/asap7_tech_1x_201209.lef setRC.tcl openRoad/make_tracks.tcl \
    rcx_patterns.rules KLayout/asap7.lyt KLayout/asap7.lyp drc/asap7.lydrc config.mk)

$(BUILD)/platform/inputs.sha256: FORCE
	$(call digest,$@,flow/platform/make_platform.tcl flow/platform/platform.mk $(KIT_INPUTS),$(KIT_DIR))

$(PLATFORM_STAMP): $(BUILD)/platform/inputs.sha256
	tclsh flow/platform/make_platform.tcl $(KIT_DIR) $(PLATFORM_DIR)
	touch $@

# synthesis and equivalence
include tools/tools.mk

synth: $(SYNTH_NETLIST)

equivalence: $(EQ_DIR)/pass

# layout stages
include flow/layout.mk
include flow/eco/eco.mk
include flow/checks.mk
include flow/eco/fix.mk

include flow/outline_checks.mk

# Continuous integration runs on the routed layouts, since the outline goal
# is measured from the layout and the power goal from the workload on the
# routed netlist. The derivative shares the RTL and the benches, so its run
# takes the checks that read the layout, with the bench for the goals. The
# metal-only fix stage runs on its test patch.
CI_CHECKS ?= lock,design,bench,coverage,mutants,placement,power,goals
CI_COMPACT_CHECKS ?= lock,bench,placement,power,goals
CI_FIX_CHECKS ?= lock,placement,frozen,equiv
CI_900_CHECKS ?= lock,bench,placement,frozen,power,goals

.PHONY: test test-function test-layout test-compact test-compact-outline test-900 test-900-grade equivalence-place early

test: test-function test-layout test-compact test-900

test-function: $(PNR_DIR)/final.def $(FIX_PNR_DIR)/final.def eco_synth
	signoff run signoff/uoq.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-function
	signoff run signoff/uoq_fix.toml --only $(CI_FIX_CHECKS) --out $(BUILD)/signoff/ci-fix

test-layout: place equivalence-place early check_floorplan check_floorplan_bad checks_final checks_bad check_lef_bad \
  checks_fix check_spares_used_bad metal_fix_bad smt_latency_bad reg_port_sim reg_port_sim_bad \
  reg_port_pulse_bad bench_reset_value_bad def_splice_bad bench_bad

test-compact:
	$(MAKE) test-compact-outline VARIANT=compact

test-compact-outline: $(PNR_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) --only $(CI_COMPACT_CHECKS) --out $(BUILD)/signoff/ci-$(VARIANT)
	$(MAKE) early check_floorplan check_floorplan_compact_bad checks_final check_lef check_lef_compact_bad \
	  compare_views compare_views_bad

# The 900 MHz grade has its own synthesis and layout. Its run takes the
# checks that read the layout, the frozen pins against the standard's, the
# workload's power at its period and the goals.
test-900:
	$(MAKE) test-900-grade VARIANT=900

test-900-grade: $(PNR_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) --only $(CI_900_CHECKS) --out $(BUILD)/signoff/ci-$(VARIANT)
	$(MAKE) early check_floorplan checks_final check_lef gate_vt_bad check_view_budgets check_view_budgets_bad \
	  abstract_equal abstract_equal_bad

# the block's own checks on the routed layout
.PHONY: checks_final
checks_final: $(PNR_DIR)/final.def
	$(MAKE) checks CHECK_STAGE=final

equivalence-place: $(PNR_DIR)/3_place.v
	$(MAKE) equivalence NETLIST=$(PNR_DIR)/3_place.v

early: $(PNR_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out $(BUILD)/signoff/ci-early-$(VARIANT)
