include tools/checks_tools.mk

CHECKS_DIR ?= $(VARIANT_DIR)/checks
CHECK_STAGE ?= 3_place
CHECK_NETLIST ?= $(PNR_DIR)/$(CHECK_STAGE).v
CHECK_DEF ?= $(PNR_DIR)/$(CHECK_STAGE).def
CHECK_SCAN ?= $(PNR_DIR)/$(if $(filter 3_place,$(CHECK_STAGE)),3_place,5_cts).scan

.PHONY: checks checks_bad scan_shift_sim scan_shift_sim_bad xcheck xcheck_netlist xcheck_bad check_slvt check_slvt_bad \
  check_spares check_spares_bad

checks: scan_shift_sim xcheck xcheck_netlist check_slvt check_spares sram_clock sram_clock_netlist sram_clock_synth
checks_bad: scan_shift_sim_bad xcheck_bad check_slvt_bad check_spares_bad setup_without_sram_bad sram_activity_bad sram_clock_bad

# cell models of every Vt, renamed from the kit's RVT models, which are
# the only ones it ships
CELL_MODEL_SOURCES := $(filter-out %/dff.v,$(wildcard $(KIT_DIR)/verilog/stdcell/*.v))
CELL_MODELS := $(foreach vt,$(VT_TAGS),$(CHECKS_DIR)/cells/asap7_$(vt).v)

$(CHECKS_DIR)/cells/asap7_%.v: $(CELL_MODEL_SOURCES)
	@test -n "$^" || { echo "no cell models in $(KIT_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# scan shift through every chain
#
# $(call scan_check,DIR,NETLIST,RECORD) traces the chains of the record in
# the netlist and shifts a pattern through all of them at once. The chain
# table gives each chain's length and inversions to the bench.
SCAN_CHAIN_INDICES := $(shell seq 0 16)

define scan_check
mkdir -p $(1) && rm -f $(1)/chains.txt; \
trace=0; $(PNR_ENV) CHECK_NETLIST=$(2) CHECK_SCAN=$(3) CHECK_TABLE=$(1)/chains.txt \
  $(call pnr_run,$(1)/trace.log,scripts/scan_chains.tcl) > /dev/null || trace=$$?; \
grep -E '^(PASS|FAIL) ' $(1)/trace.log; \
test $$trace -eq 0 || echo "FAIL scan trace: exit $$trace, see $(1)/trace.log"; \
sim=0; $(call netlist_sim,$(1)/sim.log,uoq_scan_tb,$(addprefix -v ,$(CELL_MODELS)) tb/fakeregfile_32x46.sv \
  $(2) tb/uoq_scan_tb.sv +chains=$(1)/chains.txt) || sim=$$?; \
tclsh scripts/sim_verdict.tcl $(1)/sim.log $$sim "scan shift" \
  $(foreach chain,$(SCAN_CHAIN_INDICES),"scan shift chain $(chain)") | tee $(1)/verdict.txt; \
test $$trace -eq 0 -a $${PIPESTATUS[0]} -eq 0
endef

scan_shift_sim: $(CHECK_NETLIST) $(CHECK_SCAN) $(CELL_MODELS) tb/uoq_scan_tb.sv scripts/scan_chains.tcl
	@$(call scan_check,$(CHECKS_DIR)/scan,$(CHECK_NETLIST),$(CHECK_SCAN))

# The check must fail on a netlist with two scan inputs of chain 2 swapped,
# chain 5 cut, and chain 8 inverted at its output. The trace must reject
# chain 8's polarity, while the shift, which takes the polarity that the
# trace computed, passes it.
scan_shift_sim_bad: $(CHECK_NETLIST) $(CHECK_SCAN) $(CELL_MODELS) tb/uoq_scan_tb.sv scripts/scan_chains.tcl
	mkdir -p $(CHECKS_DIR)/scan_bad
	$(PNR_ENV) CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SCAN=$(CHECK_SCAN) BAD_NETLIST=$(CHECKS_DIR)/scan_bad/broken.v \
	  $(call pnr_run,$(CHECKS_DIR)/scan_bad/break.log,tests/cases/scan_break.tcl) > /dev/null
	! { $(call scan_check,$(CHECKS_DIR)/scan_bad,$(CHECKS_DIR)/scan_bad/broken.v,$(CHECK_SCAN)); } > $(CHECKS_DIR)/scan_bad/result.txt
	cat $(CHECKS_DIR)/scan_bad/result.txt
	grep -q '^FAIL scan trace chain 2: ' $(CHECKS_DIR)/scan_bad/result.txt
	grep -q '^FAIL scan shift chain 2: ' $(CHECKS_DIR)/scan_bad/result.txt
	grep -q '^FAIL scan trace chain 5: ' $(CHECKS_DIR)/scan_bad/result.txt
	grep -q '^FAIL scan shift chain 5: ' $(CHECKS_DIR)/scan_bad/result.txt
	grep -q '^FAIL scan trace chain 8: .* turn the polarity' $(CHECKS_DIR)/scan_bad/result.txt
	grep -q '^PASS scan shift chain 8: ' $(CHECKS_DIR)/scan_bad/result.txt
	grep -q '^PASS scan shift chain 0: ' $(CHECKS_DIR)/scan_bad/result.txt

# four-state reset check
#
# $(call xcheck_run,DIR,SIMULATION,FILES) runs the bench from unknown
# registers, applies each reset, and judges every control output after the
# first reset edge. SIMULATION is rtl_sim or netlist_sim.
XCHECK_NAMES := dec_ready dec_power_down alloc_slot.valid alloc_slot.thread alloc_slot.fields reg_ack reg_rdata traffic

define xcheck_run
mkdir -p $(1); \
sim=0; $(call $(2),$(1)/sim.log,uoq_xcheck_tb,$(3) tb/uoq_xcheck_tb.sv) || sim=$$?; \
tclsh scripts/sim_verdict.tcl $(1)/sim.log $$sim xcheck $(foreach name,$(XCHECK_NAMES),"xcheck $(name)") \
  | tee $(1)/verdict.txt; \
test $${PIPESTATUS[0]} -eq 0
endef

XCHECK_RTL_MODELS = -v $(CHECKS_DIR)/cells/asap7_R.v tb/fakeregfile_32x46.sv

xcheck: $(RTL_FILES) $(CHECKS_DIR)/cells/asap7_R.v tb/uoq_xcheck_tb.sv
	@$(call xcheck_run,$(CHECKS_DIR)/xcheck,rtl_sim,$(XCHECK_RTL_MODELS) $(RTL_FILES))

xcheck_netlist: $(CHECK_NETLIST) $(CELL_MODELS) tb/uoq_xcheck_tb.sv
	@$(call xcheck_run,$(CHECKS_DIR)/xcheck_netlist,netlist_sim,$(addprefix -v ,$(CELL_MODELS)) tb/fakeregfile_32x46.sv $(CHECK_NETLIST))

# The check must fail on RTL whose bundle thread flops lose their reset.
XCHECK_BAD_DIR = $(CHECKS_DIR)/xcheck_bad

xcheck_bad: $(RTL_FILES) $(CHECKS_DIR)/cells/asap7_R.v tb/uoq_xcheck_tb.sv tests/cases/xcheck_bundle_thread_reset.patch
	rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)
	cp -r rtl $(XCHECK_BAD_DIR)/rtl
	patch -p1 -d $(XCHECK_BAD_DIR) < tests/cases/xcheck_bundle_thread_reset.patch
	! { $(call xcheck_run,$(XCHECK_BAD_DIR),rtl_sim,$(XCHECK_RTL_MODELS) $(addprefix $(XCHECK_BAD_DIR)/,$(RTL_FILES))); } \
	  > $(XCHECK_BAD_DIR)/result.txt
	cat $(XCHECK_BAD_DIR)/result.txt
	grep -q '^FAIL xcheck alloc_slot.thread: unknown' $(XCHECK_BAD_DIR)/result.txt

# SLVT share of the placed or routed design
check_slvt: $(CHECK_DEF) scripts/check_slvt.tcl
	@mkdir -p $(CHECKS_DIR)/slvt
	@status=0; $(PNR_ENV) CHECK_DEF=$(CHECK_DEF) $(call pnr_run,$(CHECKS_DIR)/slvt/check.log,scripts/check_slvt.tcl) > /dev/null || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/slvt/check.log; \
	test $$status -eq 0 || { echo "FAIL slvt share: exit $$status, see $(CHECKS_DIR)/slvt/check.log"; exit 1; }

# The check must fail on a small placed design with three SLVT cells in ten.
check_slvt_bad: scripts/check_slvt.tcl tests/cases/slvt_bad.def
	mkdir -p $(CHECKS_DIR)/slvt_bad
	! $(PNR_ENV) CHECK_DEF=tests/cases/slvt_bad.def $(call pnr_run,$(CHECKS_DIR)/slvt_bad/check.log,scripts/check_slvt.tcl) > /dev/null
	grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/slvt_bad/check.log
	grep -q '^FAIL slvt share: 3 of 10 placed instances' $(CHECKS_DIR)/slvt_bad/check.log
	grep -q '^FAIL slvt share of logic: 3 of 7 logic cells' $(CHECKS_DIR)/slvt_bad/check.log

# spare clusters of the placed or routed design: completeness, share and
# distance from every logic cell
check_spares: $(CHECK_DEF) scripts/check_spares.tcl flow/settings/place.tcl
	@mkdir -p $(CHECKS_DIR)/spares
	@status=0; $(PNR_ENV) CHECK_DEF=$(CHECK_DEF) SPARES_USED=$(SPARES_USED) \
	  $(call pnr_run,$(CHECKS_DIR)/spares/check.log,scripts/check_spares.tcl) > /dev/null || status=$$?; \
	grep -E '^(PASS|FAIL) |^note: ' $(CHECKS_DIR)/spares/check.log; \
	test $$status -eq 0 || { echo "FAIL spare cells: exit $$status, see $(CHECKS_DIR)/spares/check.log"; exit 1; }

# The check must fail on a placed design without the clusters nearest the
# read control's registers, and with one cluster's XNOR2 taken out.
SPARES_BAD_DIR = $(CHECKS_DIR)/spares_bad

check_spares_bad: $(PNR_DIR)/3_place.def scripts/check_spares.tcl tests/cases/spares_bad.tcl flow/settings/place.tcl
	mkdir -p $(SPARES_BAD_DIR)
	$(PNR_ENV) CHECK_DEF=$(PNR_DIR)/3_place.def BAD_DEF=$(SPARES_BAD_DIR)/3_place.def \
	  $(call pnr_run,$(SPARES_BAD_DIR)/break.log,tests/cases/spares_bad.tcl) > /dev/null
	! $(PNR_ENV) CHECK_DEF=$(SPARES_BAD_DIR)/3_place.def $(call pnr_run,$(SPARES_BAD_DIR)/check.log,scripts/check_spares.tcl) > /dev/null
	grep -E '^(PASS|FAIL) |^note: ' $(SPARES_BAD_DIR)/check.log
	grep -q '^FAIL spare reach u_read_ctrl: ' $(SPARES_BAD_DIR)/check.log
	grep -q '^FAIL spare cluster [0-9]*: no spare_[0-9]*_xnor2_0' $(SPARES_BAD_DIR)/check.log
	grep -q '^FAIL spare clusters: ' $(SPARES_BAD_DIR)/check.log

# SRAM clock gating
#
# $(call sram_clock_run,DIR,SIMULATION,FILES) runs mixed traffic with stalls,
# locks, redirects, both resets and a scan window, and judges every edge of
# the 48 SRAM clock pins. SIMULATION is rtl_sim or netlist_sim.
SRAM_CLOCK_NAMES := write_enable write_edge read_enable read_edge stall read_hold core_reset scan_shift bank clock_edges traffic

.PHONY: sram_clock sram_clock_netlist sram_clock_bad

define sram_clock_run
mkdir -p $(1); \
sim=0; $(call $(2),$(1)/sim.log,uoq_sram_clock_tb,$(3) tb/uoq_sram_clock_tb.sv) || sim=$$?; \
tclsh scripts/sim_verdict.tcl $(1)/sim.log $$sim sram_clock $(foreach name,$(SRAM_CLOCK_NAMES),"sram_clock $(name)") \
  | tee $(1)/verdict.txt; \
test $${PIPESTATUS[0]} -eq 0
endef

sram_clock: $(RTL_FILES) $(CHECKS_DIR)/cells/asap7_R.v tb/uoq_sram_clock_tb.sv
	@$(call sram_clock_run,$(CHECKS_DIR)/sram_clock,rtl_sim,$(XCHECK_RTL_MODELS) $(RTL_FILES))

# The bench reaches the macros of a netlist by their flat names. A netlist
# whose flops are scan flops shifts the reset synchronizer during the scan
# window, so the bench then counts that reset from the first edge after it.
SRAM_CLOCK_NETLIST ?= $(CHECK_NETLIST)
SRAM_CLOCK_NETLIST_DIR = $(CHECKS_DIR)/sram_clock_netlist/$(basename $(notdir $(SRAM_CLOCK_NETLIST)))
SRAM_CLOCK_SCAN_FLOPS = $(shell grep -s -m 1 -lE '^\s*SDF[HL]x' $(SRAM_CLOCK_NETLIST))
SRAM_CLOCK_DEFINES = NETLIST $(if $(SRAM_CLOCK_SCAN_FLOPS),SCAN_FLOPS)

sram_clock_netlist: $(SRAM_CLOCK_NETLIST) $(CELL_MODELS) tb/fakeregfile_32x46.sv tb/uoq_sram_clock_tb.sv
	@echo "sram_clock on $(SRAM_CLOCK_NETLIST), $(if $(SRAM_CLOCK_SCAN_FLOPS),with,without) scan flops"
	@$(call sram_clock_run,$(SRAM_CLOCK_NETLIST_DIR),netlist_sim,$(call sim_define,$(SRAM_CLOCK_DEFINES)) \
	  $(addprefix -v ,$(CELL_MODELS)) tb/fakeregfile_32x46.sv $(SRAM_CLOCK_NETLIST))

# the same on the synthesized netlist, which on a patched layout is that of
# the patched RTL
SRAM_CLOCK_SYNTH_NETLIST ?= $(if $(ECO_FINAL),$(ECO_SYNTH_DIR)/$(TOP).v,$(SYNTH_NETLIST))

.PHONY: sram_clock_synth
sram_clock_synth:
	@$(MAKE) --no-print-directory sram_clock_netlist SRAM_CLOCK_NETLIST=$(SRAM_CLOCK_SYNTH_NETLIST)

# The check must fail on RTL whose read gates ignore the stall, and name the
# stall rule.
SRAM_CLOCK_BAD_DIR = $(CHECKS_DIR)/sram_clock_bad

sram_clock_bad: $(RTL_FILES) $(CHECKS_DIR)/cells/asap7_R.v tb/uoq_sram_clock_tb.sv tests/cases/sram_read_gate_ignores_stall.patch
	rm -rf $(SRAM_CLOCK_BAD_DIR) && mkdir -p $(SRAM_CLOCK_BAD_DIR)
	cp -r rtl $(SRAM_CLOCK_BAD_DIR)/rtl
	patch -p1 -d $(SRAM_CLOCK_BAD_DIR) < tests/cases/sram_read_gate_ignores_stall.patch
	! { $(call sram_clock_run,$(SRAM_CLOCK_BAD_DIR),rtl_sim,$(XCHECK_RTL_MODELS) $(addprefix $(SRAM_CLOCK_BAD_DIR)/,$(RTL_FILES))); } \
	  > $(SRAM_CLOCK_BAD_DIR)/result.txt
	cat $(SRAM_CLOCK_BAD_DIR)/result.txt
	grep -q '^FAIL sram_clock stall: ' $(SRAM_CLOCK_BAD_DIR)/result.txt
	grep -q '^PASS sram_clock read_enable: ' $(SRAM_CLOCK_BAD_DIR)/result.txt
	grep -q '^PASS sram_clock traffic: ' $(SRAM_CLOCK_BAD_DIR)/result.txt

# The design's bench on RTL with one fault each: its random SMT phase at
# the wait bound's reset value, and its check that a replaying thread hands
# out only its locked body in body order. Each target passes only when the
# bench fails with the expected line.
BENCH_BAD_DIR = $(CHECKS_DIR)/bench_bad
comma := ,

$(BENCH_BAD_DIR)/%/stamp: tests/cases/%.patch $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -p1 -d $(@D) < $<
	touch $@

# $(call bench_bad,PATCH,PLUSARGS,EXPECTED LINE)
define bench_bad
! $(call rtl_sim,$(BENCH_BAD_DIR)/$(1)/sim.log,uoq_tb,$(XCHECK_RTL_MODELS) \
  $(addprefix $(BENCH_BAD_DIR)/$(1)/,$(RTL_FILES)) tb/uoq_model.sv tb/uoq_tb.sv $(2))
grep -m 1 '^BENCH FAIL' $(BENCH_BAD_DIR)/$(1)/sim.log
grep -q -F "$(3)" $(BENCH_BAD_DIR)/$(1)/sim.log
endef

.PHONY: bench_bad bench_wait_due_bad bench_bound_waits_bad bench_lock_body_bad bench_replay_early_bad bench_replay_short_bad \
  bench_cfg_pulse_bad
bench_bad: bench_wait_due_bad bench_bound_waits_bad bench_lock_body_bad bench_replay_early_bad bench_replay_short_bad \
  bench_cfg_pulse_bad

# a thread that becomes due one choice after the bound
bench_wait_due_bad: $(BENCH_BAD_DIR)/smt_due_after_bound/stamp $(CHECKS_DIR)/cells/asap7_R.v tb/uoq_tb.sv
	$(call bench_bad,smt_due_after_bound,+test=bubbles +seed=11,thread 1 with ops waited 8 choices up to edge 153$(comma) wait bound 7)

# With the bound reset to 2 no thread waits up to 7 in the random phase, and
# the phase must say so as well as the per-cycle check.
bench_bound_waits_bad: $(BENCH_BAD_DIR)/wait_bound_reset_2/stamp $(CHECKS_DIR)/cells/asap7_R.v tb/uoq_tb.sv
	$(call bench_bad,wait_bound_reset_2,+test=bubbles +seed=11 +max_errors=100000,no thread waited up to the wait bound's reset value in the random SMT phase)
	grep -x 'FIGURE smt_random_bound_waits 0' $(BENCH_BAD_DIR)/wait_bound_reset_2/sim.log

# a window that takes one lane past the body end
bench_lock_body_bad: $(BENCH_BAD_DIR)/replay_window_past_body_end/stamp $(CHECKS_DIR)/cells/asap7_R.v tb/uoq_tb.sv
	$(call bench_bad,replay_window_past_body_end,+test=workload +seed=1,lock invariant: thread 0 bundle in cycle 687: slot 3 at entry 156 follows the body end but is not replayed)

# replay marked on the window that reaches the body end
bench_replay_early_bad: $(BENCH_BAD_DIR)/replay_flag_before_body_end/stamp $(CHECKS_DIR)/cells/asap7_R.v tb/uoq_tb.sv
	$(call bench_bad,replay_flag_before_body_end,+test=workload +seed=1,lock invariant: thread 0 bundle in cycle 385: slot 0 at entry 235 is replayed before the body end at entry 242 was delivered)

# a lock bit of one bank that a replay window reads held at 0 (the bad input
# of the lock step proof), so the replaying window stops short of 8 lanes
bench_replay_short_bad: $(BENCH_BAD_DIR)/mutants/mutant_lock_window0/stamp $(CHECKS_DIR)/cells/asap7_R.v tb/uoq_tb.sv
	$(call bench_bad,mutants/mutant_lock_window0,+test=workload +seed=1,lock invariant: thread 0 bundle in cycle 386: bundle of 2 ops while the thread replays)

# A register port that takes a request at the first edge that samples it,
# so that a write raised as a one-edge port reset ends is acknowledged on
# the acknowledge that the reset forces, then taken again. The run must
# show the second performance, the lost write and the early reg_ack.
bench_cfg_pulse_bad: $(BENCH_BAD_DIR)/reg_port_take_at_release/stamp $(CHECKS_DIR)/cells/asap7_R.v tb/uoq_tb.sv
	$(call bench_bad,reg_port_take_at_release,+test=cfg_pulse +seed=13 +max_errors=1000,PARITY_INJECT write to macro 5 performed twice: the op transferred at edge 279 has its parity inverted as well as the one at edge 247)
	grep -m 1 'SMT_WAIT_BOUND reads 5 after its write of 7 was acknowledged across a one-edge port reset released 7.7 ns after E0' \
	  $(BENCH_BAD_DIR)/reg_port_take_at_release/sim.log
	grep -m 1 'PARITY_INJECT write to macro 18 not in effect at reg_ack (edge 4053): the op transferred into the macro at edge 4054 has its parity intact' \
	  $(BENCH_BAD_DIR)/reg_port_take_at_release/sim.log
