# Trial of eqcheck on one mutant against the RTL: outputs only, from reset,
# registers free. Run from the root: make -f tools/eqcheck_mutant.mk MUTANT=17
SHELL := /bin/bash
MUTANT ?= 17
FORMAL_DIR ?= build/formal
TRIAL_DIR := $(FORMAL_DIR)/eqcheck/m$(MUTANT)
MUTANT_RTL := $(FORMAL_DIR)/m$(MUTANT)/rtl
TRIAL_BUDGET_S ?= 900

RTL_ORDER := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQ_LIBS := $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory --eval='print-%: ; @echo $$($$*)' print-EQ_LIBS)

.PHONY: trial
trial: $(TRIAL_DIR)/verdict.txt

$(TRIAL_DIR)/verdict.txt: tools/eqcheck_mutant.yaml
	$(MAKE) -f formal/formal.mk $(MUTANT_RTL)/.patched
	rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top uoq $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $(@D)/in/gold.v \
	    $(RTL_ORDER) > $(@D)/ref.log 2>&1
	$(MAKE) synth SYNTH_DIR=$(@D)/synth RTL_FILES="$(addprefix $(MUTANT_RTL)/,$(notdir $(RTL_ORDER)))"
	sed -E -z 's/,[[:space:]]*scan_out([[:space:]]*[,)])/\1/; s/output[[:space:]]+(\[16:0\][[:space:]]*)?scan_out;/wire \1scan_out;/' \
	    $(@D)/synth/uoq.v > $(@D)/in/gate.v
	sed -e "s|@BUDGET@|$(TRIAL_BUDGET_S)|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))',)|" -e "s|,]|]|" tools/eqcheck_mutant.yaml > $(@D)/job.yaml
	cd $(realpath $(@D)) && eqcheck --config job.yaml > run.log 2>&1; echo "eqcheck exit $$?" > verdict.txt
	grep -h 'Verdict' $(@D)/run.log >> $(@D)/verdict.txt; cat $(@D)/verdict.txt
