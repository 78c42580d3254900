# checks of a variant: a derivative outline against its own settings and its
# timing models against the standard's, a speed grade's timing models
# against its budgets and its abstract against the standard's

.PHONY: check_floorplan_compact_bad check_lef_compact_bad compare_views compare_views_bad

ifeq ($(OUTLINE),standard)
check_floorplan_compact_bad check_lef_compact_bad:
	@echo "$@ judges a derivative outline, so it runs with VARIANT=compact"
	@exit 1
else

# The check must fail the outline of the derivative's placement on the
# standard's die, and of the derivative's placement judged by the standard
# settings.
check_floorplan_compact_bad: $(PNR_DIR)/3_place.odb scripts/check_floorplan.tcl tests/cases/floorplan_compact_bad.tcl
	mkdir -p $(CHECKS_DIR)/floorplan_bad
	$(PNR_ENV) BAD_DESIGN=$(CHECKS_DIR)/floorplan_bad/standard_die.odb \
	  $(call pnr_run,$(CHECKS_DIR)/floorplan_bad/standard_die.log,tests/cases/floorplan_compact_bad.tcl)
	! $(PNR_ENV) CHECK_DESIGN=$(CHECKS_DIR)/floorplan_bad/standard_die.odb \
	  $(call pnr_run,$(CHECKS_DIR)/floorplan_bad/check_standard_die.log,scripts/check_floorplan.tcl)
	grep "^FAIL outline: die differs from the settings, die width [0-9.]* um over [0-9.]*, die area [0-9]* um2 over " \
	  $(CHECKS_DIR)/floorplan_bad/check_standard_die.log
	! $(PNR_ENV) VARIANT=standard OUTLINE=standard CHECK_DESIGN=$(PNR_DIR)/3_place.odb \
	  $(call pnr_run,$(CHECKS_DIR)/floorplan_bad/check_standard_settings.log,scripts/check_floorplan.tcl)
	grep "^FAIL outline: die differs from the settings, core differs from the settings: standard " \
	  $(CHECKS_DIR)/floorplan_bad/check_standard_settings.log

# The check must fail on the derivative's abstract with the stall pin moved
# to the west edge, and on an abstract of the standard's size.
check_lef_compact_bad: $(LEF_CHECKED) views/uoq.lef scripts/check_lef.tcl tests/cases/lef_pin_moved.tcl
	mkdir -p $(CHECKS_DIR)/lef_bad
	tclsh tests/cases/lef_pin_moved.tcl $(LEF_CHECKED) $(CHECKS_DIR)/lef_bad/pin_moved.lef
	! tclsh scripts/check_lef.tcl $(CHECKS_DIR)/lef_bad/pin_moved.lef > $(CHECKS_DIR)/lef_bad/pin_moved.txt
	grep "^FAIL lef pin edges: 1 port of the south group at the west edge: alloc_stall$$" $(CHECKS_DIR)/lef_bad/pin_moved.txt
	! tclsh scripts/check_lef.tcl views/uoq.lef > $(CHECKS_DIR)/lef_bad/standard_size.txt
	grep "^FAIL lef size: SIZE [0-9.]* x [0-9.]* um, expected the $(OUTLINE) die of " $(CHECKS_DIR)/lef_bad/standard_size.txt
endif

# timing models of two hand-offs, judged by port group where the parent
# times them
VIEWS_A ?= views
VIEWS_B ?= $(HANDOFF_DIR)
VIEWS_LABELS ?= standard $(OUTLINE)
VIEWS_TRANSITION ?= 10
VIEWS_LOAD ?= 5
VIEWS_PERIODS ?= core_clk 1250 cfg_clk 10000
VIEWS_TOLERANCE_PCT ?= 2
VIEWS_CAP_TOLERANCE ?= 1.0
VIEWS_ARGS = -transition $(VIEWS_TRANSITION) -load $(VIEWS_LOAD) -periods "$(VIEWS_PERIODS)" \
  -tolerance_pct $(VIEWS_TOLERANCE_PCT) -cap_tolerance $(VIEWS_CAP_TOLERANCE)

# the outline's own models are built first when they are the ones compared
compare_views: scripts/compare_views.tcl $(if $(filter $(HANDOFF_DIR),$(VIEWS_B)),$(VIEW_FILES))
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/compare_views.tcl $(VIEWS_ARGS) -labels "$(VIEWS_LABELS)" -report $(CHECKS_DIR)/compare_views.txt \
	  $(VIEWS_A) $(VIEWS_B)

# The comparison must fail on the committed models with the slow corner's
# setup constraints of alloc_stall raised by 50 ps and the pin
# redirect_thread removed. The stall is a group of one pin, so its worst
# setup rises by exactly the 50 ps, twice the core_clk tolerance.
compare_views_bad: scripts/compare_views.tcl tests/cases/views_arc_raised.tcl $(wildcard views/uoq_*.lib)
	mkdir -p $(CHECKS_DIR)/views_bad
	tclsh tests/cases/views_arc_raised.tcl views $(CHECKS_DIR)/views_bad
	! tclsh scripts/compare_views.tcl $(VIEWS_ARGS) -labels "committed raised" \
	  -report $(CHECKS_DIR)/views_bad/compare_views.txt views $(CHECKS_DIR)/views_bad > $(CHECKS_DIR)/views_bad/result.txt
	cat $(CHECKS_DIR)/views_bad/result.txt
	grep "^FAIL views slow: .*alloc_stall core_clk worst setup +50.00 ps, tolerance 25.0 ps" $(CHECKS_DIR)/views_bad/result.txt
	grep "^FAIL views slow: .*pin redirect_thread missing in raised" $(CHECKS_DIR)/views_bad/result.txt
	grep "^alloc_stall *slow *core_clk worst setup  *[-0-9.]*  *[-0-9.]*  *+50.00  *25.0  FAIL$$" \
	  $(CHECKS_DIR)/views_bad/compare_views.txt
	grep "^faults at slow: 2$$" $(CHECKS_DIR)/views_bad/compare_views.txt
	grep "^PASS views typical: " $(CHECKS_DIR)/views_bad/result.txt
	grep "^PASS views fast: " $(CHECKS_DIR)/views_bad/result.txt

# timing models of a speed grade against the budgets of its locked limits
VIEW_LIMITS ?= signoff/uoq$(GRADE_NAME).limits.toml
VIEW_BUDGETS_DIR ?= $(HANDOFF_DIR)

.PHONY: check_view_budgets check_view_budgets_bad
check_view_budgets: scripts/check_view_budgets.tcl scripts/liberty_view.tcl scripts/limit_budgets.py $(VIEW_LIMITS) \
    $(if $(filter $(HANDOFF_DIR),$(VIEW_BUDGETS_DIR)),$(VIEW_FILES) $(REFERENCE_FILES))
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_view_budgets.tcl -transition $(VIEWS_TRANSITION) -load $(VIEWS_LOAD) \
	  $$(python3 scripts/limit_budgets.py $(VIEW_LIMITS)) -report $(CHECKS_DIR)/view_budgets.txt $(VIEW_BUDGETS_DIR)

# The check must fail on the committed models of the grade with the slow
# corner's setup of alloc_stall raised by 100 ps and the pin redirect_thread
# removed, and on a reference file without the input driver's delays.
check_view_budgets_bad: scripts/check_view_budgets.tcl scripts/liberty_view.tcl scripts/limit_budgets.py \
    tests/cases/views_arc_raised.tcl $(VIEW_LIMITS)
	mkdir -p $(CHECKS_DIR)/budgets_bad
	tclsh tests/cases/views_arc_raised.tcl views/$(VARIANT) $(CHECKS_DIR)/budgets_bad 100
	cp views/$(VARIANT)/uoq_*_reference.txt $(CHECKS_DIR)/budgets_bad/
	! tclsh scripts/check_view_budgets.tcl -transition $(VIEWS_TRANSITION) -load $(VIEWS_LOAD) \
	  $$(python3 scripts/limit_budgets.py $(VIEW_LIMITS)) -report $(CHECKS_DIR)/budgets_bad/view_budgets.txt \
	  $(CHECKS_DIR)/budgets_bad > $(CHECKS_DIR)/budgets_bad/result.txt
	cat $(CHECKS_DIR)/budgets_bad/result.txt
	grep "^FAIL view budgets: slow: alloc_stall worst setup at [0-9.]* ps [0-9.]* ps against [0-9.]* ps, -[0-9.]* ps$$" \
	  $(CHECKS_DIR)/budgets_bad/result.txt
	grep "^FAIL view budgets: slow: pin redirect_thread of group redirect missing$$" $(CHECKS_DIR)/budgets_bad/result.txt
	grep -v "driver_" views/$(VARIANT)/uoq_fast_reference.txt > $(CHECKS_DIR)/budgets_bad/uoq_fast_reference.txt
	! tclsh scripts/check_view_budgets.tcl -transition $(VIEWS_TRANSITION) -load $(VIEWS_LOAD) \
	  $$(python3 scripts/limit_budgets.py $(VIEW_LIMITS)) -report $(CHECKS_DIR)/budgets_bad/view_budgets.txt \
	  $(CHECKS_DIR)/budgets_bad > $(CHECKS_DIR)/budgets_bad/result.txt
	grep "^FAIL view budgets: fast: group dec_in: no driver_slew_min of input dec_slot$$" $(CHECKS_DIR)/budgets_bad/result.txt

# The grade's abstract must equal the standard outline's committed one, and
# the comparison must fail on that abstract with the stall pin moved.
.PHONY: abstract_equal abstract_equal_bad
abstract_equal: $(HANDOFF_DIR)/uoq.lef views/uoq.lef
	cmp $(HANDOFF_DIR)/uoq.lef views/uoq.lef
	@echo "PASS abstract: $(HANDOFF_DIR)/uoq.lef equals views/uoq.lef"

abstract_equal_bad: views/uoq.lef tests/cases/lef_pin_moved.tcl
	mkdir -p $(CHECKS_DIR)/lef_bad
	tclsh tests/cases/lef_pin_moved.tcl views/uoq.lef $(CHECKS_DIR)/lef_bad/standard_pin_moved.lef
	! cmp $(CHECKS_DIR)/lef_bad/standard_pin_moved.lef views/uoq.lef
