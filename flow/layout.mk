ifndef pnr_run
include tools/layout_tools.mk
endif

PNR_DIR ?= $(VARIANT_DIR)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_FUNC)

PNR_ENV = DESIGN_NAME=$(TOP) \
  ADDITIONAL_LEFS="$(MACRO_LEF)" \
  LIB_FILES="$(strip $(SLOW_LIB_FILES) $(MACRO_LIB))" \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) \
  RESULTS_DIR=$(PNR_DIR) \
  REPORTS_DIR=$(PNR_DIR)/reports

PNR_FLOORPLAN_SCRIPTS = flow/1_floorplan.tcl flow/macro_placement.tcl flow/pin_placement.tcl \
  flow/power_grid.tcl flow/tie_cells.tcl flow/scan_swap.tcl flow/gate_vt.tcl flow/settings/floorplan.tcl $(VARIANT_SETTINGS)
PNR_PLACE_SCRIPTS = flow/3_place.tcl flow/sram_gates.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/settings/place.tcl

.PHONY: floorplan place groute_probe place_image ir_estimate check_floorplan check_floorplan_bad

floorplan: $(PNR_DIR)/2_floorplan.odb
place: $(PNR_DIR)/3_place.odb
groute_probe: $(PNR_DIR)/reports/4_groute_probe.rpt
place_image: $(PNR_DIR)/place.png
ir_estimate: $(PNR_DIR)/reports/ir_estimate.rpt

# Stages up to routing build the start of the ECO. Run on the patched
# layout (ECO_FINAL), make takes their results as they are.
ifndef ECO_FINAL
$(PNR_DIR)/2_floorplan.odb: $(PNR_NETLIST) $(PNR_FLOORPLAN_SCRIPTS) $(PLATFORM_STAMP)
	mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	$(PNR_ENV) $(call pnr_run,$(PNR_DIR)/logs/1_floorplan.log,flow/1_floorplan.tcl)

$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v &: $(PNR_DIR)/2_floorplan.odb $(PNR_PLACE_SCRIPTS) $(SDC_FILES)
	$(PNR_ENV) $(call pnr_run,$(PNR_DIR)/logs/3_place.log,flow/3_place.tcl)
endif

$(PNR_DIR)/reports/4_groute_probe.rpt: $(PNR_DIR)/3_place.odb flow/4_groute_probe.tcl flow/settings/groute.tcl $(VARIANT_SETTINGS)
	$(PNR_ENV) $(call pnr_run,$(PNR_DIR)/logs/4_groute_probe.log,flow/4_groute_probe.tcl)

$(PNR_DIR)/place.png $(PNR_DIR)/place_congestion.png &: $(PNR_DIR)/3_place.def flow/place_image.tcl
	$(PNR_ENV) $(call view_run,$(PNR_DIR)/logs/place_image.log,flow/place_image.tcl)

# typical corner, as sign-off judges the drop
$(PNR_DIR)/reports/ir_estimate.rpt: $(PNR_DIR)/3_place.odb flow/ir_estimate.tcl flow/settings/place.tcl
	$(PNR_ENV) LIB_FILES="$(strip $(TYPICAL_LIB_FILES) $(MACRO_LIB))" \
	  $(call pnr_run,$(PNR_DIR)/logs/ir_estimate.log,flow/ir_estimate.tcl)

check_floorplan: $(PNR_DIR)/3_place.odb
	$(PNR_ENV) CHECK_DESIGN=$(PNR_DIR)/3_place.odb \
	  $(call pnr_run,$(PNR_DIR)/logs/check_floorplan.log,scripts/check_floorplan.tcl)

# The check must fail on a placed design with another die, a turned macro, a pin on the
# wrong layer and a broken chain, and on settings that leave the targets.
check_floorplan_bad: $(PNR_DIR)/3_place.odb
	mkdir -p $(PNR_DIR)/bad
	$(PNR_ENV) $(call pnr_run,$(PNR_DIR)/logs/floorplan_bad.log,tests/cases/floorplan_bad.tcl)
	! $(PNR_ENV) CHECK_DESIGN=$(PNR_DIR)/bad/3_place.odb \
	  $(call pnr_run,$(PNR_DIR)/logs/check_floorplan_bad.log,scripts/check_floorplan.tcl)
	grep -q "^FAIL outline" $(PNR_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL macro orientation" $(PNR_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL pin layers" $(PNR_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL scan chains" $(PNR_DIR)/logs/check_floorplan_bad.log
	! $(PNR_ENV) CHECK_DESIGN=$(PNR_DIR)/3_place.odb CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  $(call pnr_run,$(PNR_DIR)/logs/check_floorplan_bad_settings.log,scripts/check_floorplan.tcl)
	grep -q "^FAIL settings" $(PNR_DIR)/logs/check_floorplan_bad_settings.log

include flow/backend.mk

# The clock-gate Vt step must stop on a pattern that matches no gate.
.PHONY: gate_vt_bad
gate_vt_bad: $(PNR_DIR)/2_floorplan.odb flow/gate_vt.tcl tests/cases/gate_vt_bad.tcl
	$(PNR_ENV) $(call pnr_run,$(PNR_DIR)/logs/gate_vt_bad.log,tests/cases/gate_vt_bad.tcl)
	grep "^gate_vt stopped: gate_vt: no clock gate matches u_bundle.g_slot\*.u_missing.u_cell$$" $(PNR_DIR)/logs/gate_vt_bad.log
