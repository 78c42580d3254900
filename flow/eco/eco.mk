# Functional ECO on the routed database of a release
#
# The released RTL in rtl/ and the layout's stages rebuild the start, by
# default this checkout's own routed layout in $(PNR_DIR); ECO_START_DIR
# names another folder that holds a routed database (6_route.odb), its scan
# record (5_cts.scan) and routed netlist (final.v). The RTL and testbench
# changes are patches in eco/, applied to copies in $(ECO_SRC), which
# synthesis takes to $(ECO_SYNTH_DIR). The ECO stage writes the patched
# layout to $(ECO_PNR_DIR) under the names of the route stage, so that the
# later stages run on it with PNR_DIR set there ($(ECO_MAKE)).

ECO_DIR := $(BUILD)/eco
ECO_START_DIR ?= $(PNR_DIR)
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

# the later stages, on the patched layout
ECO_MAKE := ECO_FINAL=1 PNR_DIR=$(ECO_PNR_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco eco_sources eco_synth

eco: $(ECO_PNR_DIR)/final.def
eco_sources: $(ECO_SRC)/stamp
eco_synth: $(ECO_SYNTH_DIR)/$(TOP).v

# patched copies of the RTL and the testbench
$(ECO_SRC)/inputs.sha256: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	$(call digest,$@,$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(ECO_PATCHES),eco sources)

$(ECO_SRC)/stamp: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/stamp
	@test -f $@

# synthesis of the patched RTL, the reference of the ECO's equivalence
ifndef ECO_FINAL
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SRC)/stamp FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

# The patch holds the new gates and registers, and the inputs whose function
# changed. Spare cells are never matched, so their outputs stay unloaded.
ECO_START_FILES = $(ECO_START_DIR)/6_route.odb $(ECO_START_DIR)/5_cts.scan $(ECO_START_DIR)/final.v

$(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.txt &: $(ECO_START_FILES) $(ECO_SYNTH_DIR)/$(TOP).v flow/eco/netlist_patch.py
	mkdir -p $(ECO_DIR)
	ECO_KEEP_PORTS='scan_out\[[0-9]+\]' ECO_SKIP_DRIVERS='spare_.*' \
	  python3 flow/eco/netlist_patch.py $(ECO_START_DIR)/final.v $(ECO_SYNTH_DIR)/$(TOP).v \
	  $(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.txt $(SLOW_LIB_FILES) -- $(SC_LEF) $(MACRO_LEF)
	cat $(ECO_DIR)/patch.txt

ECO_SCRIPTS = flow/eco/eco.tcl flow/eco/scan_insert.tcl flow/eco/settings.tcl $(PNR_ROUTE_SCRIPTS) $(ECO_REPAIR_TCL)

$(ECO_PNR_DIR)/6_route.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/5_cts.scan &: \
    $(ECO_START_FILES) $(ECO_DIR)/patch.tcl $(ECO_SCRIPTS) $(SDC_FILES)
	mkdir -p $(ECO_PNR_DIR)/reports $(ECO_PNR_DIR)/logs
	$(PNR_ENV) RESULTS_DIR=$(ECO_PNR_DIR) REPORTS_DIR=$(ECO_PNR_DIR)/reports PNR_THREADS=$(PNR_THREADS) \
	  ECO_BASE_DB=$(ECO_START_DIR)/6_route.odb ECO_BASE_SCAN=$(ECO_START_DIR)/5_cts.scan ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  $(call pnr_run,$(ECO_PNR_DIR)/logs/eco.log,flow/eco/eco.tcl)
	cat $(ECO_PNR_DIR)/reports/eco_summary.rpt $(ECO_PNR_DIR)/reports/eco_checks.rpt
endif
