# Functional ECO on the routed database of a release
#
# A change of function after hand-off is made on the routed layout of the
# release that integration holds. ECO_START_DIR names that layout: the
# folder in which the release's own commit builds its routed database
# (6_route.odb), the clock stage's scan record (5_cts.scan) and the routed
# netlist (final.v), as 'make route' at that commit writes them to
# build/pnr. The changed RTL is this checkout's, which synthesis takes to
# $(SYNTH_NETLIST), the reference of the ECO's equivalence. The ECO stage
# writes the patched layout to $(ECO_PNR_DIR) under the names of the route
# stage, so that the later stages run on it with PNR_DIR set there
# ($(ECO_MAKE)).

ECO_DIR := $(BUILD)/eco
ECO_START_DIR ?= $(ECO_DIR)/start
ECO_PNR_DIR := $(ECO_DIR)/pnr

# the later stages, on the patched layout
ECO_MAKE := ECO_FINAL=1 PNR_DIR=$(ECO_PNR_DIR)
ECO_START_FILES = $(wildcard $(addprefix $(ECO_START_DIR)/,6_route.odb 5_cts.scan final.v))

.PHONY: eco eco_start

eco: $(ECO_PNR_DIR)/final.def

ifndef ECO_FINAL
eco_start:
	@for file in 6_route.odb 5_cts.scan final.v; do \
	  test -f $(ECO_START_DIR)/$$file || { echo "eco: no $$file in ECO_START_DIR=$(ECO_START_DIR)"; exit 1; }; \
	done

# the patch: new gates and registers, and the inputs whose function changed
$(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.txt &: $(SYNTH_NETLIST) flow/eco/netlist_patch.py $(ECO_START_FILES) | eco_start
	mkdir -p $(ECO_DIR)
	ECO_KEEP_PORTS='scan_out\[[0-9]+\]' python3 flow/eco/netlist_patch.py $(ECO_START_DIR)/final.v $(SYNTH_NETLIST) \
	  $(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.txt $(SLOW_LIB_FILES) -- $(SC_LEF) $(MACRO_LEF)
	cat $(ECO_DIR)/patch.txt

ECO_SCRIPTS = flow/eco/eco.tcl flow/eco/scan_insert.tcl flow/eco/settings.tcl $(PNR_ROUTE_SCRIPTS) $(ECO_REPAIR_TCL)

$(ECO_PNR_DIR)/6_route.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/5_cts.scan &: \
    $(ECO_DIR)/patch.tcl $(ECO_SCRIPTS) $(SDC_FILES) $(ECO_START_FILES) | eco_start
	mkdir -p $(ECO_PNR_DIR)/reports $(ECO_PNR_DIR)/logs
	$(PNR_ENV) RESULTS_DIR=$(ECO_PNR_DIR) REPORTS_DIR=$(ECO_PNR_DIR)/reports PNR_THREADS=$(PNR_THREADS) \
	  ECO_BASE_DB=$(ECO_START_DIR)/6_route.odb ECO_BASE_SCAN=$(ECO_START_DIR)/5_cts.scan ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  $(call pnr_run,$(ECO_PNR_DIR)/logs/eco.log,flow/eco/eco.tcl)
	cat $(ECO_PNR_DIR)/reports/eco_summary.rpt $(ECO_PNR_DIR)/reports/eco_checks.rpt
endif
