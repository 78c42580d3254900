SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

FORMAL_DIR ?= build/formal
# the RTL under proof, by default the released one
FORMAL_RTL ?= rtl
FORMAL_SURVIVORS := 1 15 17 19 21 22
FORMAL_BAD := 29

# mutant 19 moved to slot 6, where an input reaches it
FORMAL_NEIGHBOURS := 19_slot6

# survivors that the step model's first runs leave open
FORMAL_UNDECIDED := 1 15 17 21

# time limits in seconds, per solver process
FORMAL_STEP_S ?= 1200
FORMAL_PROOF_S ?= 1200
FORMAL_BMC_S ?= 2400
FORMAL_FRAMES ?= 400

FORMAL_SOURCES := $(wildcard $(FORMAL_RTL)/*.sv) tb/fakeregfile_32x46.sv formal/icg_model.sv formal/uoq_formal.sv formal/miter.tcl

.PHONY: formal formal_bad formal_miters formal_solve

# Miters take up to 5 GB each and the solvers one core each, so the two
# phases run with their own job counts.
formal:
	$(MAKE) -f formal/formal.mk -j3 formal_miters MUTANTS="$(FORMAL_SURVIVORS) $(FORMAL_NEIGHBOURS)" FORMAL_KINDS=step
	$(MAKE) -f formal/formal.mk -j6 formal_solve MUTANTS="$(FORMAL_SURVIVORS) $(FORMAL_NEIGHBOURS)" SOLVE=step.log
	$(MAKE) -f formal/formal.mk -j6 formal_solve MUTANTS="$(FORMAL_UNDECIDED)" SOLVE=step_int.log
	$(MAKE) -f formal/formal.mk formal_replay
	tclsh formal/summary.tcl $(FORMAL_DIR) $(FORMAL_SURVIVORS) $(FORMAL_NEIGHBOURS)

# Each loop copy of rows 19 and 22 alone, since the draw names no copy.
FORMAL_COPIES := $(foreach k,0 1 2 3 4 5,19_slot$(k)) $(foreach c,0 1 2 3,19_slot7_c$(c)) \
  $(foreach k,0 1 2 3 4 5 6 7,22_slot$(k))

.PHONY: formal_copies
formal_copies:
	$(MAKE) -f formal/formal.mk -j3 formal_miters MUTANTS="$(FORMAL_COPIES)" FORMAL_KINDS=step
	$(MAKE) -f formal/formal.mk -j6 formal_solve MUTANTS="$(FORMAL_COPIES)" SOLVE=step.log FORMAL_STEP_S=120 FORMAL_PROOF_S=1800
	$(MAKE) -f formal/formal.mk -j6 formal_solve MUTANTS="19_slot7_c1 22_slot5" SOLVE=step_int.log
	$(MAKE) -f formal/formal.mk $(FORMAL_DIR)/m22_slot0/step_sat.log
	tclsh formal/summary.tcl $(FORMAL_DIR) $(FORMAL_COPIES)

# Structural hashing can leave a step model without registers. A SAT check
# of the OR of its outputs then decides it.
$(FORMAL_DIR)/m%/step_sat.log: $(FORMAL_DIR)/m%/step.aig
	cd $(@D) && yosys-abc -c "read_aiger step.aig; strash; scleanup; print_stats; orpos; sat -v" > step_sat.log.part 2>&1
	mv $@.part $@
	grep -q UNSATISFIABLE $@

# Row 6 of release 1.2's draw, in the wait bound's register, with the limits
# of formal_copies. Its bad input inverts bit 1 in the same test, which turns
# the reset bound of 2 into 1 at the thread choice. Neither keeps a register
# private, because the test reaches only the wait state of the thread choice.
FORMAL_WAIT_BOUND := wait6
FORMAL_WAIT_BOUND_BAD := waitbit1

.PHONY: formal_wait_bound formal_wait_bound_bad
formal_wait_bound:
	$(MAKE) -f formal/formal.mk formal_miters MUTANTS=$(FORMAL_WAIT_BOUND) FORMAL_KINDS=step
	$(MAKE) -f formal/formal.mk formal_solve MUTANTS=$(FORMAL_WAIT_BOUND) SOLVE=step.log FORMAL_STEP_S=120 FORMAL_PROOF_S=1800
	grep -q 'Property proved' $(FORMAL_DIR)/m$(FORMAL_WAIT_BOUND)/step.log || \
	    $(MAKE) -f formal/formal.mk formal_solve MUTANTS=$(FORMAL_WAIT_BOUND) SOLVE=step_int.log
	tclsh formal/summary.tcl $(FORMAL_DIR) $(FORMAL_WAIT_BOUND) || { \
	    $(MAKE) -f formal/formal.mk $(FORMAL_DIR)/m$(FORMAL_WAIT_BOUND)/step_comb.log && \
	    grep -q '^UNSATISFIABLE' $(FORMAL_DIR)/m$(FORMAL_WAIT_BOUND)/step_comb.log && \
	    echo "m$(FORMAL_WAIT_BOUND) comb proved equal in every state, reachable or not (SAT)"; }

formal_wait_bound_bad:
	$(MAKE) -f formal/formal.mk formal_miters MUTANTS=$(FORMAL_WAIT_BOUND_BAD) FORMAL_KINDS=step
	$(MAKE) -f formal/formal.mk formal_solve MUTANTS=$(FORMAL_WAIT_BOUND_BAD) SOLVE=step.log FORMAL_STEP_S=120 FORMAL_PROOF_S=1800
	$(MAKE) -f formal/formal.mk $(FORMAL_DIR)/m$(FORMAL_WAIT_BOUND_BAD)/step_comb.log
	tclsh formal/summary.tcl $(FORMAL_DIR) $(FORMAL_WAIT_BOUND_BAD) | tee $(FORMAL_DIR)/m$(FORMAL_WAIT_BOUND_BAD)/summary.txt
	grep -q -E '^m$(FORMAL_WAIT_BOUND_BAD) step state differs at depth [0-9]+' $(FORMAL_DIR)/m$(FORMAL_WAIT_BOUND_BAD)/summary.txt
	grep -q '^SATISFIABLE' $(FORMAL_DIR)/m$(FORMAL_WAIT_BOUND_BAD)/step_comb.log
	@echo "m$(FORMAL_WAIT_BOUND_BAD) comb a state with a difference exists (SAT)"

# Register correspondence can reduce every difference output to a constant
# and leave the engines no registers. The OR of the outputs is then checked
# by SAT with every register as a free input, which covers every state,
# reachable or not.
$(FORMAL_DIR)/m%/step_comb.log: $(FORMAL_DIR)/m%/step.aig
	cd $(@D) && yosys-abc -c "read_aiger step.aig; strash; scleanup; print_stats; orpos; comb; cone -O 0; strash; \
	    print_stats; sat -v" > step_comb.log.part 2>&1
	mv $@.part $@

formal_bad:
	$(MAKE) -f formal/formal.mk formal_miters MUTANTS=$(FORMAL_BAD) FORMAL_KINDS=narrow
	$(MAKE) -f formal/formal.mk $(FORMAL_DIR)/m$(FORMAL_BAD)/bmc.log
	tclsh formal/summary.tcl $(FORMAL_DIR) $(FORMAL_BAD) | tee $(FORMAL_DIR)/m$(FORMAL_BAD)/summary.txt
	grep -q -E '^m$(FORMAL_BAD) bmc trace found at depth [0-9]+' $(FORMAL_DIR)/m$(FORMAL_BAD)/summary.txt
	$(MAKE) -f formal/formal.mk $(FORMAL_DIR)/m$(FORMAL_BAD)/trace/verdict.txt
	grep -q '^PASS replay' $(FORMAL_DIR)/m$(FORMAL_BAD)/trace/verdict.txt

FORMAL_KINDS ?= narrow step
SOLVE ?= step.log bmc.log
formal_miters: $(foreach n,$(MUTANTS),$(foreach kind,$(FORMAL_KINDS),$(FORMAL_DIR)/m$(n)/$(kind).aig))
formal_solve: $(foreach n,$(MUTANTS),$(foreach log,$(SOLVE),$(FORMAL_DIR)/m$(n)/$(log)))

# mutated copy of the RTL
$(FORMAL_DIR)/m%/rtl/.patched: tests/cases/mutants/mutant_%.patch $(wildcard $(FORMAL_RTL)/*.sv)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(FORMAL_RTL)/*.sv $(@D)/
	patch -s -p1 -d $(FORMAL_DIR)/m$* < $<
	touch $@

# Registers that the mutant may change without a change at the ports stay
# private to its copy in the step model. A copy of a row (19_slot0) takes
# the row's list.
FORMAL_PRIVATE_1 := u_uoq.u_entry_state.lock
FORMAL_PRIVATE_15 := u_uoq.u_entry_state.lock
FORMAL_PRIVATE_21 := u_uoq.u_entry_state.lock
FORMAL_PRIVATE_19 := u_uoq.u_lsd.count_q u_uoq.u_ring_ctrl.lock_base u_uoq.u_ring_ctrl.lock_offset u_uoq.u_ring_ctrl.length

# The narrow miter runs both copies with the SRAM model and restricted
# inputs, for traces that reach the ports. The step model runs the original
# alone with the SRAMs and the register port cut and every input free, and
# compares the mutant's next state and outputs with it in every step.
$(FORMAL_DIR)/m%/narrow.aig: $(FORMAL_DIR)/m%/rtl/.patched $(FORMAL_SOURCES)
	MODEL=miter SEARCH=narrow SRAM=model GOLD_RTL=$(FORMAL_RTL) GATE_RTL=$(FORMAL_DIR)/m$*/rtl OUT=$(basename $@) \
	    yosys -q -l $(basename $@).yosys.log -c formal/miter.tcl > /dev/null

$(FORMAL_DIR)/m%/step.aig: $(FORMAL_DIR)/m%/rtl/.patched $(FORMAL_SOURCES) formal/lockstep.py
	MODEL=lockstep PRIVATE="$(or $(FORMAL_PRIVATE_$*),$(FORMAL_PRIVATE_$(firstword $(subst _, ,$*))))" SEARCH=full SRAM=cut GOLD_RTL=$(FORMAL_RTL) GATE_RTL=$(FORMAL_DIR)/m$*/rtl OUT=$(basename $@) \
	    yosys -q -l $(basename $@).yosys.log -c formal/miter.tcl > /dev/null

# Register correspondence first, then bounded search from reset. The log is
# kept also when the limit ends the run, and the summary reads its depth.
$(FORMAL_DIR)/m%/bmc.log: $(FORMAL_DIR)/m%/narrow.aig
	-cd $(@D) && timeout $$(( $(FORMAL_BMC_S) + 300 )) yosys-abc -c "read_aiger narrow.aig; strash; scleanup; \
	    &get; &scl; &scorr; &put; scleanup; print_stats; \
	    bmc3 -F $(FORMAL_FRAMES) -T $(FORMAL_BMC_S) -v; write_cex -n bmc.cex" > bmc.log.part 2>&1; \
	    echo "exit status $$?" >> bmc.log.part
	mv $@.part $@

# step model: bounded search, then property-directed reachability
$(FORMAL_DIR)/m%/step.log: $(FORMAL_DIR)/m%/step.aig
	-cd $(@D) && timeout $$(( $(FORMAL_STEP_S) + $(FORMAL_PROOF_S) + 300 )) yosys-abc -c "read_aiger step.aig; strash; scleanup; \
	    &get; &scl; &scorr; &put; scleanup; print_stats; \
	    bmc3 -F $(FORMAL_FRAMES) -T $(FORMAL_STEP_S) -v; write_cex -n step_bmc.cex; \
	    pdr -v -T $(FORMAL_PROOF_S); write_cex -n step_pdr.cex" > step.log.part 2>&1; \
	    echo "exit status $$?" >> step.log.part
	mv $@.part $@

# interpolation on the step model, for the survivors left open
$(FORMAL_DIR)/m%/step_int.log: $(FORMAL_DIR)/m%/step.aig
	-cd $(@D) && timeout $$(( $(FORMAL_PROOF_S) + 600 )) yosys-abc -c "read_aiger step.aig; strash; scleanup; \
	    &get; &scl; &scorr; &put; scleanup; print_stats; int -v -T $$(( $(FORMAL_PROOF_S) + 300 )); \
	    write_cex -n step_int.cex" > step_int.log.part 2>&1; \
	    echo "exit status $$?" >> step_int.log.part
	mv $@.part $@

# Replay of a stimulus on the RTL with the SRAM model, once as written and
# once mutated, and the first port bit that differs. The clock gate cell
# takes the same behavioural model as in the formal models.
include tools/checks_tools.mk

REPLAY_SOURCES := -v formal/icg_model.sv tb/fakeregfile_32x46.sv
REPLAY_RTL := $(sort $(wildcard $(FORMAL_RTL)/*.sv))

define replay
set -o pipefail; mkdir -p $(1) && \
$(call rtl_sim,$(1)/original.log,replay_tb,$(REPLAY_SOURCES) $(REPLAY_RTL) formal/replay_tb.sv \
  +stimulus=$(2) +response=$(1)/original.txt) && \
$(call rtl_sim,$(1)/mutant.log,replay_tb,$(REPLAY_SOURCES) $(addprefix $(3)/,$(notdir $(REPLAY_RTL))) formal/replay_tb.sv \
  +stimulus=$(2) +response=$(1)/mutant.txt) && \
tclsh formal/compare.tcl $(1)/original.txt $(1)/mutant.txt | tee $(1)/verdict.txt
endef

FORMAL_SEQUENCES := $(patsubst tests/cases/mutants/mutant_%.seq,%,$(wildcard tests/cases/mutants/mutant_*.seq))

.PHONY: formal_replay
formal_replay: $(foreach n,$(FORMAL_SEQUENCES),$(FORMAL_DIR)/m$(n)/sequence/verdict.txt)

# port-level sequences written for the bench, replayed on their mutant
$(FORMAL_DIR)/m%/sequence/verdict.txt: tests/cases/mutants/mutant_%.seq $(FORMAL_DIR)/m%/rtl/.patched formal/replay_tb.sv formal/stimulus.tcl
	mkdir -p $(@D)
	tclsh formal/stimulus.tcl $< $(@D)/stimulus.txt
	$(call replay,$(@D),$(@D)/stimulus.txt,$(FORMAL_DIR)/m$*/rtl)

# a trace of the two-copy search, replayed on the RTL
$(FORMAL_DIR)/m%/trace/verdict.txt: $(FORMAL_DIR)/m%/bmc.log formal/replay_tb.sv formal/trace.tcl
	mkdir -p $(@D)
	tclsh formal/trace.tcl $(FORMAL_DIR)/m$*/narrow.map $(FORMAL_DIR)/m$*/bmc.cex 1 $(@D)/stimulus.txt $(@D)/trace.txt
	cat $(@D)/trace.txt
	$(call replay,$(@D),$(@D)/stimulus.txt,$(FORMAL_DIR)/m$*/rtl)

# cell counts of the logic behind each survivor
.PHONY: formal_cells
formal_cells:
	mkdir -p $(FORMAL_DIR)
	TMPDIR=/tmp yosys -q -c formal/cells.tcl > $(FORMAL_DIR)/cells.log
	cat $(FORMAL_DIR)/cells.txt

# Lock bits by invariant (F6). The invariant and its strengthening are
# outputs of uoq_lock_formal.sv, one per clause, each high when violated.
# They hold from reset (bounded search of the start) and after every edge
# from any state in which they all hold (induction, one SAT check per
# clause). Each lock row is then checked for one step from every such state.
FORMAL_LOCK_ROWS := 1 15 17 21
FORMAL_LOCK_CLAUSES := $(shell seq 0 17)
FORMAL_LOCK_BAD := lock_late
FORMAL_LOCK_FRAMES ?= 20
FORMAL_LOCK_BMC_S ?= 900
FORMAL_LOCK_SAT_S ?= 900
FORMAL_LOCK_SOURCES := $(FORMAL_SOURCES) formal/uoq_lock_formal.sv formal/lock_model.tcl

FORMAL_LOCK_PRIVATE_1 := u_formal.u_uoq.u_entry_state.lock
FORMAL_LOCK_PRIVATE_15 := u_formal.u_uoq.u_entry_state.lock
FORMAL_LOCK_PRIVATE_21 := u_formal.u_uoq.u_entry_state.lock

.PHONY: formal_lock formal_lock_bad
formal_lock:
	$(MAKE) -f formal/formal.mk -j4 $(FORMAL_DIR)/lock/base.log \
	    $(foreach k,$(FORMAL_LOCK_CLAUSES),$(FORMAL_DIR)/lock/clause_$(k).log) \
	    $(foreach n,$(FORMAL_LOCK_ROWS),$(FORMAL_DIR)/m$(n)/lock_step.log)
	grep -q -E '^No output asserted in [1-9][0-9]* frames' $(FORMAL_DIR)/lock/base.log
	grep -E '^No output asserted in [0-9]+ frames' $(FORMAL_DIR)/lock/base.log | sed 's/^/lock base: /'
	for k in $(FORMAL_LOCK_CLAUSES); do \
	    grep -q '^UNSATISFIABLE' $(FORMAL_DIR)/lock/clause_$$k.log || { echo "FAIL lock clause $$k: not proved"; exit 1; }; \
	done
	@echo "lock induction: every clause holds after an edge from a state that satisfies all ($(words $(FORMAL_LOCK_CLAUSES)) SAT checks)"
	for n in $(FORMAL_LOCK_ROWS); do \
	    grep -q '^UNSATISFIABLE' $(FORMAL_DIR)/m$$n/lock_step.log || { echo "FAIL m$$n lock step: not proved"; exit 1; }; \
	    echo "m$$n lock step: equal outputs and shared state from every state of the invariant"; \
	done

# The bad input of the invariant sets the lock bits one edge late, so a
# replay can read its first window before they are set, and P alone must be
# seen to fail from reset. The bad input of the step check lowers a lock bit
# of the window, which the step check must find.
FORMAL_LOCK_STEP_BAD := lock_window0

formal_lock_bad:
	$(MAKE) -f formal/formal.mk -j3 $(FORMAL_DIR)/m$(FORMAL_LOCK_BAD)/lock/lanes.log \
	    $(FORMAL_DIR)/m$(FORMAL_LOCK_BAD)/lock/induction.log $(FORMAL_DIR)/m$(FORMAL_LOCK_STEP_BAD)/lock_step.log
	grep -E 'asserted in frame' $(FORMAL_DIR)/m$(FORMAL_LOCK_BAD)/lock/lanes.log
	grep -q -E '^Output [0-9]+ of miter .* was asserted in frame [0-9]+' $(FORMAL_DIR)/m$(FORMAL_LOCK_BAD)/lock/lanes.log
	grep -E '^clause [0-9]+ SATISFIABLE' $(FORMAL_DIR)/m$(FORMAL_LOCK_BAD)/lock/induction.log
	grep -q '^SATISFIABLE' $(FORMAL_DIR)/m$(FORMAL_LOCK_STEP_BAD)/lock_step.log
	@echo "m$(FORMAL_LOCK_STEP_BAD) lock step: a state of the invariant with a difference exists (SAT)"

$(FORMAL_DIR)/lock/invariant.aig: $(FORMAL_LOCK_SOURCES)
	mkdir -p $(@D)
	MODEL=invariant GOLD_RTL=$(FORMAL_RTL) OUT=$(basename $@) \
	    yosys -q -l $(basename $@).yosys.log -c formal/lock_model.tcl > /dev/null

$(FORMAL_DIR)/m%/lock/invariant.aig: $(FORMAL_DIR)/m%/rtl/.patched $(FORMAL_LOCK_SOURCES)
	mkdir -p $(@D)
	MODEL=invariant GOLD_RTL=$(FORMAL_DIR)/m$*/rtl OUT=$(basename $@) \
	    yosys -q -l $(basename $@).yosys.log -c formal/lock_model.tcl > /dev/null

# every clause at the start, and to a depth for the record
%/lock/base.log: %/lock/invariant.aig
	-cd $(@D) && timeout $$(( $(FORMAL_LOCK_BMC_S) + 120 )) yosys-abc -c "read_aiger invariant.aig; strash; print_stats; \
	    bmc3 -F $(FORMAL_LOCK_FRAMES) -T $(FORMAL_LOCK_BMC_S) -v; write_cex -n base.cex" > base.log.part 2>&1; \
	    echo "exit status $$?" >> base.log.part
	mv $@.part $@

# P alone (the first two outputs), searched from reset
%/lock/lanes.log: %/lock/invariant.aig
	-cd $(@D) && timeout $$(( $(FORMAL_LOCK_BMC_S) + 120 )) yosys-abc -c "read_aiger invariant.aig; strash; cone -O 0 -R 2; \
	    strash; print_stats; bmc3 -F $(FORMAL_LOCK_FRAMES) -T $(FORMAL_LOCK_BMC_S) -v; write_cex -n lanes.cex" > lanes.log.part 2>&1; \
	    echo "exit status $$?" >> lanes.log.part
	mv $@.part $@

%/lock/induction.aig: %/lock/invariant.aig formal/induction.py
	python3 formal/induction.py $< $@

# the clauses in turn up to the first that fails after an edge
%/lock/induction.log: %/lock/induction.aig
	rm -f $@.part
	cd $(@D) && for k in $(FORMAL_LOCK_CLAUSES); do \
	    timeout $(FORMAL_LOCK_SAT_S) yosys-abc -c "read_aiger induction.aig; strash; cone -O $$k; strash; dc2; dsat" \
	        > induction_$$k.log 2>&1; \
	    result=$$(grep -o -E '^(UNSATISFIABLE|SATISFIABLE)' induction_$$k.log || echo UNDECIDED); \
	    echo "clause $$k $$result" >> induction.log.part; \
	    if [ "$$result" = SATISFIABLE ]; then break; fi; \
	done
	mv $@.part $@

# one clause after an edge, with all clauses assumed before it
$(FORMAL_DIR)/lock/clause_%.log: $(FORMAL_DIR)/lock/induction.aig
	-cd $(@D) && timeout $(FORMAL_LOCK_SAT_S) yosys-abc -c "read_aiger induction.aig; strash; cone -O $*; strash; dc2; \
	    print_stats; dsat -v" > clause_$*.log.part 2>&1; \
	    echo "exit status $$?" >> clause_$*.log.part
	mv $@.part $@

$(FORMAL_DIR)/m%/lock_step.aig: $(FORMAL_DIR)/m%/rtl/.patched $(FORMAL_LOCK_SOURCES) formal/lockstep.py formal/lock_step.py
	MODEL=step PRIVATE="$(FORMAL_LOCK_PRIVATE_$*)" GOLD_RTL=$(FORMAL_RTL) GATE_RTL=$(FORMAL_DIR)/m$*/rtl OUT=$(basename $@) \
	    yosys -q -l $(basename $@).yosys.log -c formal/lock_model.tcl > /dev/null

# the step from a free state, of which only the invariant is assumed
$(FORMAL_DIR)/m%/lock_step.log: $(FORMAL_DIR)/m%/lock_step.aig
	-cd $(@D) && timeout $(FORMAL_LOCK_SAT_S) yosys-abc -c "read_aiger lock_step.aig; strash; comb; cone -O 0; strash; dc2; \
	    print_stats; dsat -v" > lock_step.log.part 2>&1; \
	    echo "exit status $$?" >> lock_step.log.part
	mv $@.part $@
