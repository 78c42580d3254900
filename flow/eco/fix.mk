# Metal-only fix on the spare cells of a routed layout
#
# The patches in eco/ give the new RTL, synthesized as for a functional ECO
# in $(ECO_SYNTH_DIR). With no patch in eco/, the stage runs on its test
# patch, which changes two reset values in the register block. The fix starts from this checkout's routed layout in
# $(PNR_DIR), or from the folder that FIX_START_DIR names (6_route.odb,
# final.def, final.v and 5_cts.scan of a route stage). Its layout goes to
# $(FIX_PNR_DIR) under the route stage's names, so that the later stages run
# on it with $(FIX_MAKE).

FIX_TEST_PATCH := tests/cases/fix_reset_values.patch
ifeq ($(strip $(ECO_PATCHES)),)
ECO_PATCHES := $(FIX_TEST_PATCH)
endif

FIX_DIR := $(BUILD)/fix
FIX_START_DIR ?= $(PNR_DIR)
FIX_PNR_DIR := $(FIX_DIR)/pnr
FIX_BAD_DIR := $(FIX_DIR)/bad
FIX_MAKE := ECO_FINAL=1 PNR_DIR=$(FIX_PNR_DIR) RTL_FILES="$(ECO_RTL_FILES)" CHECKS_DIR=$(FIX_DIR)/checks \
  SPARES_USED=$(FIX_PNR_DIR)/spares_used.txt
FIX_START_FILES = $(FIX_START_DIR)/6_route.odb $(FIX_START_DIR)/final.def $(FIX_START_DIR)/final.v \
  $(FIX_START_DIR)/5_cts.scan

.PHONY: metal_fix checks_fix check_spares_used_bad metal_fix_bad metal_fix_layers_bad smt_latency_bad reg_port_sim reg_port_sim_bad \
  reg_port_pulse_bad bench_reset_value_bad def_splice_bad

metal_fix: $(FIX_PNR_DIR)/6_route.odb

# the block's own checks on the fixed layout and the patched RTL
checks_fix: $(FIX_PNR_DIR)/final.def
	$(MAKE) $(FIX_MAKE) checks CHECK_STAGE=final

# The register port's unit bench, on the RTL
REG_PORT_RTL = uoq_sync.sv uoq_reset_sync.sv uoq_regs.sv uoq_reg_port.sv

reg_port_sim:
	mkdir -p $(FIX_DIR)/checks/reg_port
	$(call rtl_sim,$(FIX_DIR)/checks/reg_port/sim.log,uoq_reg_port_tb,$(addprefix rtl/,$(REG_PORT_RTL)) \
	  tb/uoq_reg_port_tb.sv +seed=1) || { tail -5 $(FIX_DIR)/checks/reg_port/sim.log; exit 1; }
	grep -x 'BENCH PASS' $(FIX_DIR)/checks/reg_port/sim.log

# RTL whose wait bound resets to 2, as in release 1.3
RESET_2_DIR = $(FIX_BAD_DIR)/reset_2

$(RESET_2_DIR)/stamp: tests/cases/wait_bound_reset_2.patch $(RTL_FILES)
	rm -rf $(RESET_2_DIR) && mkdir -p $(RESET_2_DIR)
	cp -r rtl $(RESET_2_DIR)/
	patch -p1 -d $(RESET_2_DIR) < tests/cases/wait_bound_reset_2.patch
	touch $@

# The bench must fail on that RTL.
reg_port_sim_bad: $(RESET_2_DIR)/stamp
	mkdir -p $(FIX_BAD_DIR)/reg_port
	! $(call rtl_sim,$(FIX_BAD_DIR)/reg_port/sim.log,uoq_reg_port_tb,$(addprefix $(RESET_2_DIR)/rtl/,$(REG_PORT_RTL)) \
	  tb/uoq_reg_port_tb.sv +seed=1)
	grep -m 1 'smt_wait_bound 2, expected 7' $(FIX_BAD_DIR)/reg_port/sim.log

# RTL whose port takes a request at the first edge that samples it, as up to
# release 1.7
TAKE_AT_RELEASE_DIR = $(FIX_BAD_DIR)/take_at_release

$(TAKE_AT_RELEASE_DIR)/stamp: tests/cases/reg_port_take_at_release.patch $(RTL_FILES)
	rm -rf $(TAKE_AT_RELEASE_DIR) && mkdir -p $(TAKE_AT_RELEASE_DIR)
	cp -r rtl $(TAKE_AT_RELEASE_DIR)/
	patch -p1 -d $(TAKE_AT_RELEASE_DIR) < tests/cases/reg_port_take_at_release.patch
	touch $@

# The bench must fail on that RTL, with a write raised as a one-edge cfg
# reset ends acknowledged before it is performed, and performed twice.
reg_port_pulse_bad: $(TAKE_AT_RELEASE_DIR)/stamp
	! $(call rtl_sim,$(TAKE_AT_RELEASE_DIR)/sim.log,uoq_reg_port_tb,$(addprefix $(TAKE_AT_RELEASE_DIR)/rtl/,$(REG_PORT_RTL)) \
	  tb/uoq_reg_port_tb.sv +seed=1)
	grep -m 1 -E 'reg_ack rose at E2 before the write of [0-9a-f]+ to address 6 raised as a one-edge cfg reset ends 7.8 ns after E0 was performed' \
	  $(TAKE_AT_RELEASE_DIR)/sim.log
	grep -m 1 -E 'write of [0-9a-f]+ to address 4 raised as a one-edge cfg reset ends 0.4 ns after E0 performed 2 times' \
	  $(TAKE_AT_RELEASE_DIR)/sim.log

ifndef ECO_FINAL
# the patch on the spares, as connections
$(FIX_DIR)/fix.tcl $(FIX_DIR)/fix.txt &: $(FIX_START_FILES) $(ECO_SYNTH_DIR)/$(TOP).v \
    flow/eco/spare_map.py flow/eco/netlist_patch.py
	mkdir -p $(FIX_DIR)
	python3 flow/eco/spare_map.py $(FIX_START_DIR)/final.v $(ECO_SYNTH_DIR)/$(TOP).v $(FIX_START_DIR)/final.def \
	  $(FIX_DIR)/fix.tcl $(FIX_DIR)/fix.txt $(SLOW_LIB_FILES) -- $(SC_LEF) $(MACRO_LEF)
	cat $(FIX_DIR)/fix.txt

# the touched nets, routed in a scratch copy with every other net held
$(FIX_PNR_DIR)/fix_scratch.def $(FIX_PNR_DIR)/fix_nets.txt $(FIX_PNR_DIR)/spares_used.txt &: \
    $(FIX_START_FILES) $(FIX_DIR)/fix.tcl flow/eco/metal_fix.tcl flow/eco/fix_connect.tcl flow/eco/settings.tcl \
    flow/settings/route.tcl
	mkdir -p $(FIX_PNR_DIR)/reports $(FIX_PNR_DIR)/logs
	$(PNR_ENV) RESULTS_DIR=$(FIX_PNR_DIR) REPORTS_DIR=$(FIX_PNR_DIR)/reports PNR_THREADS=$(PNR_THREADS) \
	  FIX_START_DEF=$(FIX_START_DIR)/final.def FIX_SPARES=$(FIX_DIR)/fix.tcl \
	  $(call pnr_run,$(FIX_PNR_DIR)/logs/metal_fix.log,flow/eco/metal_fix.tcl)
	cat $(FIX_PNR_DIR)/reports/fix_summary.rpt

# their wiring in the released DEF, which is otherwise kept as it is
$(FIX_PNR_DIR)/fix_spliced.def: $(FIX_START_DIR)/final.def $(FIX_PNR_DIR)/fix_scratch.def $(FIX_PNR_DIR)/fix_nets.txt \
    flow/eco/def_splice.py
	set -o pipefail; python3 flow/eco/def_splice.py $(FIX_START_DIR)/final.def $(FIX_PNR_DIR)/fix_scratch.def \
	  $(FIX_PNR_DIR)/fix_nets.txt $@.tmp | tee $(FIX_PNR_DIR)/reports/fix_splice.rpt
	mv $@.tmp $@

# The same fix on the released database, with the spliced wiring. Its DEF
# must equal the spliced one.
$(FIX_PNR_DIR)/6_route.odb $(FIX_PNR_DIR)/final.def $(FIX_PNR_DIR)/final.v $(FIX_PNR_DIR)/5_cts.scan &: \
    $(FIX_PNR_DIR)/fix_spliced.def $(FIX_START_FILES) $(FIX_DIR)/fix.tcl flow/eco/metal_fix_db.tcl \
    flow/eco/fix_connect.tcl flow/eco/def_splice.py
	$(PNR_ENV) RESULTS_DIR=$(FIX_PNR_DIR) REPORTS_DIR=$(FIX_PNR_DIR)/reports \
	  FIX_START_DB=$(FIX_START_DIR)/6_route.odb FIX_SPARES=$(FIX_DIR)/fix.tcl \
	  $(call pnr_run,$(FIX_PNR_DIR)/logs/metal_fix_db.log,flow/eco/metal_fix_db.tcl)
	set -o pipefail; python3 flow/eco/def_splice.py --compare $(FIX_PNR_DIR)/final.def $(FIX_PNR_DIR)/fix_spliced.def \
	  | tee -a $(FIX_PNR_DIR)/reports/fix_checks.rpt
	cat $(FIX_PNR_DIR)/reports/fix_checks.rpt
	cp $(FIX_START_DIR)/5_cts.scan $(FIX_PNR_DIR)/5_cts.scan


# The spare check must fail on the fixed layout when the list of spares
# used leaves one out.
check_spares_used_bad: $(FIX_PNR_DIR)/final.def $(FIX_PNR_DIR)/spares_used.txt scripts/check_spares.tcl
	mkdir -p $(FIX_BAD_DIR)
	test $$(wc -l < $(FIX_PNR_DIR)/spares_used.txt) -ge 2
	head -n 1 $(FIX_PNR_DIR)/spares_used.txt > $(FIX_BAD_DIR)/spares_used.txt
	! $(PNR_ENV) CHECK_DEF=$(FIX_PNR_DIR)/final.def SPARES_USED=$(FIX_BAD_DIR)/spares_used.txt \
	  $(call pnr_run,$(FIX_BAD_DIR)/spares.log,scripts/check_spares.tcl) > /dev/null
	grep -E '^(PASS|FAIL) ' $(FIX_BAD_DIR)/spares.log
	grep -q -E '^FAIL spare cluster [0-9]+: spare_[0-9]+_[a-z0-9]+_[0-9]+/[A-Z0-9]+ (is on no tie net|drives)' \
	  $(FIX_BAD_DIR)/spares.log

# The mapping must stop on a patch that a spare gate and an inverter cannot
# make, and name the input.
metal_fix_bad: $(FIX_START_FILES) tests/cases/fix_parity_bit.patch flow/eco/spare_map.py
	mkdir -p $(FIX_BAD_DIR)
	$(MAKE) --no-print-directory eco_synth ECO_DIR=$(FIX_BAD_DIR)/eco \
	  ECO_PATCHES="tests/cases/fix_parity_bit.patch"
	! python3 flow/eco/spare_map.py $(FIX_START_DIR)/final.v $(FIX_BAD_DIR)/eco/synth/$(TOP).v \
	  $(FIX_START_DIR)/final.def $(FIX_BAD_DIR)/fix.tcl $(FIX_BAD_DIR)/fix.txt \
	  $(SLOW_LIB_FILES) -- $(SC_LEF) $(MACRO_LEF) > $(FIX_BAD_DIR)/spare_map.log 2>&1
	cat $(FIX_BAD_DIR)/spare_map.log
	grep -q -E '^spare_map: u_regs.wait_bound\[0\]\S*/D needs more than a gate and an inverter' \
	  $(FIX_BAD_DIR)/spare_map.log

# The mapping must stop on a patch whose old inputs carry wiring above the
# fix's layers, and name it. On the standard layout of release 1.7 (commit
# 18a4971) the wait bound's inputs have M5 wiring. No input of a register of
# the register block has wiring above M4 in the later layouts, so this target
# runs at that commit and is not part of the test.
metal_fix_layers_bad: $(FIX_START_FILES) tests/cases/wait_bound_reset_2.patch flow/eco/spare_map.py
	mkdir -p $(FIX_BAD_DIR)
	$(MAKE) --no-print-directory eco_synth ECO_DIR=$(FIX_BAD_DIR)/layers/eco \
	  ECO_PATCHES="tests/cases/wait_bound_reset_2.patch"
	! python3 flow/eco/spare_map.py $(FIX_START_DIR)/final.v $(FIX_BAD_DIR)/layers/eco/synth/$(TOP).v \
	  $(FIX_START_DIR)/final.def $(FIX_BAD_DIR)/layers/fix.tcl $(FIX_BAD_DIR)/layers/fix.txt \
	  $(SLOW_LIB_FILES) -- $(SC_LEF) $(MACRO_LEF) > $(FIX_BAD_DIR)/layers/spare_map.log 2>&1
	cat $(FIX_BAD_DIR)/layers/spare_map.log
	grep -q -E '^spare_map: u_regs.wait_bound\[[0-9]\]\S*/D: its old input \S+, which the fix reroutes, has wiring on M5' \
	  $(FIX_BAD_DIR)/layers/spare_map.log

# The bench must fail on RTL that makes a lone thread wait a cycle in SMT
# mode, at the empty-queue latency.
smt_latency_bad: tests/cases/smt_lone_thread_waits.patch $(CHECKS_DIR)/cells/asap7_R.v
	rm -rf $(FIX_BAD_DIR)/latency && mkdir -p $(FIX_BAD_DIR)/latency
	cp -r rtl tb $(FIX_BAD_DIR)/latency/
	patch -p1 -d $(FIX_BAD_DIR)/latency < tests/cases/smt_lone_thread_waits.patch
	! $(call rtl_sim,$(FIX_BAD_DIR)/latency/sim.log,uoq_tb,$(XCHECK_RTL_MODELS) \
	  $(addprefix $(FIX_BAD_DIR)/latency/,$(RTL_FILES) tb/uoq_model.sv tb/uoq_tb.sv) +test=workload +seed=1)
	grep -m 3 -E 'empty queue' $(FIX_BAD_DIR)/latency/sim.log
	grep -q -E 'op of thread 1 transferred at edge [0-9]+ into an empty queue is not in the bundle' \
	  $(FIX_BAD_DIR)/latency/sim.log

# The design's bench must fail in its smt run on RTL whose wait bound
# resets to 2.
bench_reset_value_bad: $(RESET_2_DIR)/stamp $(CHECKS_DIR)/cells/asap7_R.v
	mkdir -p $(FIX_BAD_DIR)/reset_value
	! $(call rtl_sim,$(FIX_BAD_DIR)/reset_value/sim.log,uoq_tb,$(XCHECK_RTL_MODELS) $(addprefix $(RESET_2_DIR)/,$(RTL_FILES)) \
	  tb/uoq_model.sv tb/uoq_tb.sv +test=smt +seed=5)
	grep -E '^(BENCH FAIL|FIGURE smt_mixed_ops_per_cycle)' $(FIX_BAD_DIR)/reset_value/sim.log
	grep -q 'read of address 6 returned 00000002, expected 00000007' $(FIX_BAD_DIR)/reset_value/sim.log
	grep -q '^FIGURE smt_mixed_ops_per_cycle 6.333' $(FIX_BAD_DIR)/reset_value/sim.log

# The comparison of the database's DEF with the spliced one must fail on
# the start's DEF.
def_splice_bad: $(FIX_PNR_DIR)/final.def $(FIX_START_DIR)/final.def flow/eco/def_splice.py
	mkdir -p $(FIX_BAD_DIR)
	! python3 flow/eco/def_splice.py --compare $(FIX_PNR_DIR)/final.def $(FIX_START_DIR)/final.def \
	  > $(FIX_BAD_DIR)/compare.log 2>&1
	cat $(FIX_BAD_DIR)/compare.log
	grep -q -E '^def_splice: (net \S+ differs|.* differ outside their nets)' $(FIX_BAD_DIR)/compare.log
endif
