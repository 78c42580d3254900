# clock tree, routing, GDS, timing after routing and hand-off views

PNR_CTS_SCRIPTS = flow/5_cts.tcl flow/scan_reorder.tcl flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/cts.tcl $(VARIANT_SETTINGS) $(HOLD_REPAIR_TCL)
PNR_ROUTE_SCRIPTS = flow/6_route.tcl $(PNR_CTS_SCRIPTS) flow/settings/route.tcl $(POST_DETAIL_ROUTE_TCL) $(ROUTE_OVERFLOW_TCL)
TIMING_MODES = func shift
TIMING_CORNERS = slow fast
VIEW_CORNERS = slow typical fast
HANDOFF_DIR = $(PNR_DIR)/handoff

GDS_ALLOW_EMPTY = $(MACRO)
KIT_LAYER_MAP = $(KIT_DIR)/KLayout/asap7.lyt

.PHONY: cts route gds check_gds_layers check_gds_layers_bad timing handoff route_image floorplan_image signoff hold_cells

cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds
timing: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(PNR_DIR)/reports/timing_$(mode)_$(corner).rpt))
route_image: $(PNR_DIR)/route.png
floorplan_image: $(PNR_DIR)/floorplan.png

ifndef ECO_FINAL
$(PNR_DIR)/5_cts.odb $(PNR_DIR)/5_cts.scan &: $(PNR_DIR)/3_place.odb $(PNR_CTS_SCRIPTS) $(SDC_FILES)
	$(PNR_ENV) $(call pnr_run,$(PNR_DIR)/logs/5_cts.log,flow/5_cts.tcl)

$(PNR_DIR)/6_route.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v &: $(PNR_DIR)/5_cts.odb $(PNR_ROUTE_SCRIPTS) $(SDC_FILES)
	$(PNR_ENV) PNR_THREADS=$(PNR_THREADS) $(call pnr_run,$(PNR_DIR)/logs/6_route.log,flow/6_route.tcl)
endif

# A fakeregfile has no layout, so its cell may stay empty. The streamed GDS
# must carry nothing above M7.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/7_gds.py scripts/check_gds_layers.py $(PLATFORM_STAMP)
	$(call klayout_run,$(PNR_DIR)/logs/7_gds.log,flow/7_gds.py $< $@.tmp $(KLAYOUT_TECH_FILE) '$(GDS_ALLOW_EMPTY)' \
	  $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) -- $(GDS_FILES)) || { cat $(PNR_DIR)/logs/7_gds.log; exit 1; }
	cat $(PNR_DIR)/logs/7_gds.log
	$(call klayout_run,$(PNR_DIR)/logs/check_gds_layers.log,scripts/check_gds_layers.py $@.tmp $(KIT_LAYER_MAP)) \
	  || { cat $(PNR_DIR)/logs/check_gds_layers.log; exit 1; }
	cat $(PNR_DIR)/logs/check_gds_layers.log
	mv $@.tmp $@

check_gds_layers: $(PNR_DIR)/final.gds
	$(call klayout_run,$(PNR_DIR)/logs/check_gds_layers.log,scripts/check_gds_layers.py $< $(KIT_LAYER_MAP)) \
	  || { cat $(PNR_DIR)/logs/check_gds_layers.log; exit 1; }
	cat $(PNR_DIR)/logs/check_gds_layers.log

# The check must fail on a GDS with shapes on V7 and M8.
check_gds_layers_bad:
	mkdir -p $(PNR_DIR)/bad $(PNR_DIR)/logs
	$(call klayout_run,$(PNR_DIR)/logs/gds_upper_layers.log,tests/cases/gds_upper_layers.py $(PNR_DIR)/bad/upper_layers.gds)
	test -s $(PNR_DIR)/bad/upper_layers.gds
	! $(call klayout_run,$(PNR_DIR)/logs/check_gds_layers_bad.log,scripts/check_gds_layers.py \
	  $(PNR_DIR)/bad/upper_layers.gds $(KIT_LAYER_MAP))
	grep "^FAIL gds layers" $(PNR_DIR)/logs/check_gds_layers_bad.log

# timing on extracted parasitics, one session for each mode and corner
define timing_rule
$(PNR_DIR)/reports/timing_$(1)_$(2).rpt: $(PNR_DIR)/6_route.odb flow/timing.tcl $(SDC_FILES)
	$$(PNR_ENV) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=$$(if $$(filter func,$(1)),$$(SDC_FUNC),$$(SDC_SHIFT)) \
	  $$(call pnr_run,$(PNR_DIR)/logs/timing_$(1)_$(2).log,flow/timing.tcl)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_rule,$(mode),$(corner)))))

# delay cells of the routed design by the path they sit on, at the fast corner
HOLD_DIR ?= $(VARIANT_DIR)/hold
hold_cells: $(HOLD_DIR)/hold_cells.rpt

$(HOLD_DIR)/hold_cells.rpt: $(PNR_DIR)/6_route.odb $(PNR_DIR)/reports/timing_func_fast.rpt scripts/hold_cells.tcl \
    flow/settings/cts.tcl $(SDC_FILES)
	mkdir -p $(HOLD_DIR)
	$(PNR_ENV) HOLD_DIR=$(HOLD_DIR) $(call pnr_run,$(HOLD_DIR)/hold_cells.log,scripts/hold_cells.tcl) > /dev/null
	cat $@

# hand-off views, each corner's timing model in a session of its own
define view_rule
$(HANDOFF_DIR)/uoq_$(1).lib: $(PNR_DIR)/6_route.odb flow/views.tcl $(SDC_FILES)
	mkdir -p $(HANDOFF_DIR)
	$$(PNR_ENV) VIEW_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $$(call pnr_run,$(PNR_DIR)/logs/views_$(1).log,flow/views.tcl)
	sed -i '/generated-by: /d' $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

$(HANDOFF_DIR)/uoq.lef: $(PNR_DIR)/6_route.odb flow/abstract.tcl
	mkdir -p $(HANDOFF_DIR)
	$(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(call pnr_run,$(PNR_DIR)/logs/abstract.log,flow/abstract.tcl)
	sed -i '/generated-by: /d' $@

HANDOFF_FILES = $(HANDOFF_DIR)/uoq.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/uoq_$(corner).lib) \
  $(HANDOFF_DIR)/uoq.gds $(HANDOFF_DIR)/uoq.v $(HANDOFF_DIR)/uoq.def

$(HANDOFF_DIR)/uoq.gds: $(PNR_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/uoq.v: $(PNR_DIR)/final.v
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/uoq.def: $(PNR_DIR)/final.def
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The abstract and the timing models are committed in views/, and sign-off
# holds them equal to the ones just built.
VIEW_FILES = $(HANDOFF_DIR)/uoq.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/uoq_$(corner).lib)
REFERENCE_FILES = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/uoq_$(corner)_reference.txt)
$(REFERENCE_FILES): $(HANDOFF_DIR)/uoq_%_reference.txt: $(HANDOFF_DIR)/uoq_%.lib

# make views renews the views of every variant: views/ for the standard
# outline at 800 MHz and views/VARIANT/ for the others.
VIEWS_DIR := views$(if $(VARIANT_FILES),/$(VARIANT))

.PHONY: views views_variant
views:
	for variant in $(VARIANTS); do $(MAKE) views_variant VARIANT=$$variant || exit 1; done

views_variant: $(VIEW_FILES) $(REFERENCE_FILES)
	mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

handoff: $(HANDOFF_FILES) timing
	cp $(PNR_DIR)/uoq_slow.spef $(PNR_DIR)/uoq_fast.spef $(PNR_DIR)/uoq_func.sdc $(PNR_DIR)/uoq_shift.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# the abstract against the frozen die, the pin table and the layer cut
LEF_CHECKED ?= $(HANDOFF_DIR)/uoq.lef

.PHONY: check_lef check_lef_bad
check_lef: $(LEF_CHECKED) scripts/check_lef.tcl flow/settings/floorplan.tcl $(VARIANT_SETTINGS)
	mkdir -p $(PNR_DIR)/logs
	tclsh scripts/check_lef.tcl $< > $(PNR_DIR)/logs/check_lef.log || { cat $(PNR_DIR)/logs/check_lef.log; exit 1; }
	cat $(PNR_DIR)/logs/check_lef.log

# The check must fail on the committed abstract with the stall pin moved to
# the west edge.
check_lef_bad: views/uoq.lef scripts/check_lef.tcl tests/cases/lef_pin_moved.tcl
	mkdir -p $(PNR_DIR)/bad $(PNR_DIR)/logs
	tclsh tests/cases/lef_pin_moved.tcl $< $(PNR_DIR)/bad/lef_pin_moved.lef
	! tclsh scripts/check_lef.tcl $(PNR_DIR)/bad/lef_pin_moved.lef > $(PNR_DIR)/logs/check_lef_bad.log
	grep -q "^FAIL lef pin edges: 1 port of the south group at the west edge: alloc_stall$$" $(PNR_DIR)/logs/check_lef_bad.log

$(PNR_DIR)/route.png: $(PNR_DIR)/final.def flow/route_image.tcl
	$(PNR_ENV) $(call view_run,$(PNR_DIR)/logs/route_image.log,flow/route_image.tcl)

# placed cells by side, with the macros and the grid
$(PNR_DIR)/floorplan.png: $(PNR_DIR)/3_place.def flow/floorplan_image.tcl
	$(PNR_ENV) $(call view_run,$(PNR_DIR)/logs/floorplan_image.log,flow/floorplan_image.tcl)

# The whole flow from synthesis to GDS, then sign-off of each variant, one
# after the other: the command's run, then the block's own checks, and the
# variant's own: the derivative's timing models against the standard's, the
# speed grade's against its budgets.
SIGNOFF_CONFIG := signoff/uoq$(if $(VARIANT_FILES),_$(VARIANT)).toml
VARIANT_CHECKS_compact := compare_views
VARIANT_CHECKS_900 := check_view_budgets abstract_equal
VARIANT_CHECKS := $(VARIANT_CHECKS_$(VARIANT))
SIGNOFF_OUT ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

.PHONY: signoff_variant
signoff: platform synth
	status=0; \
	for variant in $(VARIANTS); do $(MAKE) signoff_variant VARIANT=$$variant || status=1; done; \
	exit $$status

signoff_variant: handoff route_image floorplan_image
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check_floorplan check_gds_layers check_lef || status=1; \
	$(MAKE) checks CHECK_STAGE=final || status=1; \
	$(MAKE) setup_without_sram || status=1; \
	$(MAKE) sram_activity || status=1; \
	$(if $(VARIANT_CHECKS),$(MAKE) $(VARIANT_CHECKS) || status=1;) \
	exit $$status

# worst setup over the paths that touch no SRAM arc, from the run's endpoint tables
SETUP_TABLES = $(foreach mode,$(TIMING_MODES),$(foreach corner,SS FF,$(SIGNOFF_OUT)/timing/$(mode)/$(corner)/sta.tsv))

.PHONY: setup_without_sram setup_without_sram_bad
setup_without_sram:
	set -o pipefail; tclsh scripts/setup_without_sram.tcl $(SETUP_TABLES) | tee $(SIGNOFF_OUT)/setup_without_sram.txt

setup_without_sram_bad:
	! tclsh scripts/setup_without_sram.tcl tests/cases/setup_sram_hidden.tsv

# SRAM clock edges against writes and used reads, from the workload's activity
.PHONY: sram_activity sram_activity_bad
sram_activity:
	set -o pipefail; tclsh scripts/sram_activity.tcl $(SIGNOFF_OUT)/activity/activity.tcl | tee $(SIGNOFF_OUT)/sram_activity.txt

# The check must fail on an activity with a write clock edge in every cycle.
sram_activity_bad:
	mkdir -p $(BUILD)/checks
	tclsh tests/cases/sram_write_edge_excess.tcl > $(BUILD)/checks/sram_write_edge_excess.tcl
	! tclsh scripts/sram_activity.tcl $(BUILD)/checks/sram_write_edge_excess.tcl > $(BUILD)/checks/sram_activity_bad.txt
	grep -E '^FAIL sram activity: g_bank\[3\]\.u_bank\.g_word\[1\]\.u_sram\.u_macro: write clock edges' $(BUILD)/checks/sram_activity_bad.txt

# setup endpoints of the routed layout by class, at a mode's constraints
# (CLASS_SDC, by default the layout's own) below a slack bound in ps
CLASS_SDC ?= $(SDC_FUNC)
CLASS_SLACK ?= 0
CLASS_PATHS ?= 20000
CLASS_NAME ?= $(basename $(notdir $(CLASS_SDC)))
.PHONY: path_classes
path_classes: $(PNR_DIR)/6_route.odb scripts/path_classes.tcl $(SDC_FILES)
	$(PNR_ENV) CLASS_SDC=$(CLASS_SDC) CLASS_SLACK=$(CLASS_SLACK) CLASS_PATHS=$(CLASS_PATHS) \
	  CLASS_REPORT=$(PNR_DIR)/reports/classes_$(CLASS_NAME).txt \
	  $(call pnr_run,$(PNR_DIR)/logs/classes_$(CLASS_NAME).log,scripts/path_classes.tcl)
	cat $(PNR_DIR)/reports/classes_$(CLASS_NAME).txt
# a script of one's own on the layout's environment, for inquiries
.PHONY: probe
probe:
	$(PNR_ENV) $(call pnr_run,$(PROBE_LOG),$(PROBE_SCRIPT))
