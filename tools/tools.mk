# synthesis and equivalence: every call of gatesyn and eqcheck

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# synthesis

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) /opt/signoff/sdc.tcl tools/synth.tcl tools/tools.mk \
    $(SLOW_LIB_FILES) $(MACRO_LIB) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) $(SET_RC_TCL)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(PLATFORM_STAMP)
	$(call digest,$@,$(SYNTH_INPUTS),$(GATESYN_VERSION) top=$(TOP) rtl=$(RTL_FILES) sdc=$(SDC_FUNC))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIB_FILES)" \
	    $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h -E '^(Note|Warning): \[(FLOW-040|FLOW-041|FLOW-042|PROOF-001)\]' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/summary.txt
	cat $(SYNTH_DIR)/summary.txt

# equivalence of a netlist with the RTL
#
# eqcheck refuses paths through symbolic links and inputs in its own folder, so
# the job runs in the real folder with its inputs in in/ below it.

NETLIST ?= $(SYNTH_NETLIST)
EQ_ROOT ?= $(BUILD)/eq
EQ_NAME = $(subst /,_,$(basename $(patsubst $(BUILD)/%,%,$(NETLIST))))
EQ_DIR = $(EQ_ROOT)/$(EQ_NAME)
EQ_REFERENCE = $(EQ_ROOT)/reference/$(TOP).v
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_CLOCKS := core_clk cfg_clk
EQ_BUDGET_S ?= 3600
EQ_LIBS = $(SLOW_LIB_FILES) $(MACRO_LIB)

$(EQ_ROOT)/reference/inputs.sha256: FORCE | $(PLATFORM_STAMP)
	$(call digest,$@,$(RTL_FILES) $(EQ_LIBS) tools/tools.mk,$(GATESYN_VERSION) top=$(TOP) rtl=$(RTL_FILES))

$(EQ_REFERENCE): $(EQ_ROOT)/reference/inputs.sha256
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -30 $(@D)/ref.log; exit 1; }

$(EQ_DIR)/inputs.sha256: FORCE | $(PLATFORM_STAMP) $(EQ_REFERENCE)
	$(call digest,$@,$(NETLIST) $(EQ_REFERENCE) $(EQ_LIBS) tools/eqcheck_job.yaml tools/tools.mk,$(EQCHECK_VERSION) budget=$(EQ_BUDGET_S))

# the scan outputs leave the netlist's copy, as they left the reference
$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256 $(EQ_REFERENCE)
	rm -rf $(@D)/in $@ && mkdir -p $(@D)/in
	cp $(EQ_REFERENCE) $(@D)/in/reference.v
	cp $(EQ_REFERENCE).boxes $(@D)/in/reference.v.boxes
	cp -r $(EQ_HINTS) $(@D)/in/stages
	sed -E -z 's/,[[:space:]]*scan_out([[:space:]]*[,)])/\1/; s/output[[:space:]]+(\[16:0\][[:space:]]*)?scan_out;/wire \1scan_out;/' \
	    $(NETLIST) > $(@D)/in/netlist.v
	! grep -q -E '^[[:space:]]*output.*scan_out' $(@D)/in/netlist.v
	@ignored=$$(grep -o -E '\b(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\b' $(@D)/in/netlist.v | sort -u | sed "s/.*/'&'/" | paste -sd, -); \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@CONSTANTS@|scan_en: 0|" -e "s|@IGNORED@|$$ignored|" \
	    -e "s|@CLOCKS@|$(foreach clock,$(EQ_CLOCKS),'$(clock)',)|" -e "s|,]|]|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))',)|" -e "s|,]|]|" tools/eqcheck_job.yaml > $(@D)/job.yaml; \
	echo "wrote $(@D)/job.yaml"
	cd $(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: $(NETLIST) is not proved equal to the RTL"; exit 1; fi
	echo "$(NETLIST) equal to the RTL" > $@
