Azogues-UOQ design review
=========================

The plan of the block was reviewed before any design work by reviewers who
had no part in it and were given only the statement of work and the plan.
They worked concrete cases through it step by step, covering area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the hazards of the design itself. They
recomputed its budgets and reported only faults that they could show with a
failing case. The plan was then fixed. DR19 to DR21 were found in a second
reading of the fixed plan and were settled in the same way. No requirement
was eased.

Each finding names the bench run or flow run that covers it. Whether each
run has passed is recorded with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - An op decoded with ``first`` set and ``last`` clear reaches the bundle
       with no stored flags, because the SRAM word holds only the 135
       payload bits and three parity bits.
     - serious
     - The ``first``, ``last`` and ``backward_taken`` flags of each entry are
       kept in flops beside its valid bit (768 flops), and the head buffer
       entries hold them too (141 bits).
     - Bench runs test=workload and test=bodies, with every op checked
       field by field against the reference model
   * - DR2
     - With allocation stalled and 24 free entries, a ready computed from the
       room after the current write stays high for two more cycles. Four
       groups (32 ops) are accepted for 24 entries, and the last write
       overwrites the 8 oldest unread ops.
     - serious
     - ``dec_ready`` counts the ring, the input register and the group
       transferring at the coming edge.
     - Bench run test=stalls
   * - DR3
     - With the valid bits of the input register loaded only on a transfer,
       a group followed by a pause of the decoders is written again in each
       idle cycle, and the LSD counts its branch again.
     - serious
     - The slot valid bits run on the free clock and are cleared in each
       cycle without a transfer. Only the payload is gated.
     - Bench run test=bubbles
   * - DR4
     - A body of 3 ops puts branches to the same target in slots 2 and 5 of
       one group. Both were compared with the candidate as stored, both
       armed it, and the candidate was armed again in each cycle, so bodies
       of 1 to 4 ops never locked.
     - serious
     - Branches of a group are judged in slot order, each later branch
       against the previous branch to its target in the group. One
       candidate at most is allocated in a group, and the first branch that
       reaches the threshold locks.
     - Bench run test=bodies
   * - DR5
     - The group that transferred at the lock edge was written but not read
       until the redirect. It could lock a second copy and collided with the
       head buffer fill, and the fill of entries never written since reset
       raised parity status.
     - minor
     - From the lock edge to the redirect, ops of the thread are dropped and
       its LSD compares ignored. The fill reads only the banks of the head,
       and parity is checked only on lanes that deliver a valid op.
     - Bench runs test=bubbles and test=parity
   * - DR6
     - Under strict round robin, with thread 0 replaying and thread 1
       decoding one op a cycle, allocation gets (8 + 2) / 2 = 5 ops a cycle.
     - minor
     - A thread that can fill eight slots is preferred, and a thread with
       fewer ops waits at most two cycles. Since release 1.2 the bound is
       the register field ``SMT_WAIT_BOUND`` (section SMT wait bound).
     - Bench run test=smt
   * - DR7
     - The stall gated all bundle and read-stage flops. A redirect of thread
       0 during a 6-cycle stall cleared the ring but left thread 0 ops valid
       in the bundle and the replay position live, so flushed ops reached
       allocation. A reset during a stall left the bundle valid bits unknown.
     - serious
     - The stall gates only the payload. The valid, thread and read-stage
       control flops run on the free clock with a hold multiplexer and are
       cleared by a flush of their thread and by reset.
     - Bench runs test=redirects and test=core_reset
   * - DR8
     - The stall held the SRAM read enables low and relied on the macro
       keeping its output, but the macro model drives the output unknown
       when not read, so each stalled cycle delivered unknown payloads.
     - serious
     - During a stall each bank reads its last row again. Entries are freed
       one cycle after allocation takes them.
     - Bench run test=stalls, with an SRAM model that drives unknown data
       when not read
   * - DR9
     - A core reset alone during a register access cleared the core side of
       the handshake. The acknowledge already in the synchronizer still
       rose, the access was performed again (an injection write applied
       twice), and a second acknowledge arrived with no request pending.
     - serious
     - The core side of the handshake is reset by the cfg reset,
       synchronized into ``core_clk``. A core reset only holds the access
       until it ends, and no request is taken while the cfg side is in
       reset.
     - Bench runs test=core_reset and test=cfg_reset
   * - DR10
     - With synchronous reset, ``dec_ready`` loaded at the edge where the
       internal reset asserts stayed high for one more cycle, so a group
       was accepted and then lost. At release it was low in the first cycle
       out of reset.
     - serious
     - ``dec_ready`` is forced low one cycle ahead of the internal reset and
       is high in the first cycle after it ends (taken from the second
       synchronizer stage since DR21).
     - Bench run test=core_reset
   * - DR11
     - A lock decided in the cycle in which a redirect of the same thread
       is registered raised ``dec_power_down`` after the redirect. The front
       end waits for a redirect to restart, so it would hang.
     - minor
     - No lock is decided for a thread with a registered redirect, and
       ``dec_power_down`` is masked by the registered redirect.
     - Bench run test=redirects
   * - DR12
     - In SMT mode, thread 0 writing a group at entry 124 put entries 0 to 3
       of its share into row 16, which belongs to thread 1, because the next
       row was computed as the row plus 1.
     - minor
     - All row sums wrap inside the share of the thread (15 to 0, 31 to
       16).
     - Bench runs test=smt and test=bodies
   * - DR13
     - An SMT mode change reached by draining kept candidate positions from
       the old numbering, so a lock could cover stale entries.
     - minor
     - A mode change empties all candidates.
     - Bench run test=smt
   * - DR14
     - The crossbars, head buffers and LSD targets need about 2,850
       horizontal wires at the middle of the die. A band of macros across
       the die leaves about 2,740 tracks in a cut through a bank column,
       which the crossbars alone fill to 92 to 104%.
     - serious
     - The SRAMs stand in two columns of six at each of the west and east
       edges with their pins facing the centre, which keeps M2, M4 and M6
       over the full height for the crossbars.
     - First global route (runs P1, A0 to A6)
   * - DR15
     - A later SRAM clock was meant to cover the 50 ps input hold of the
       macros, but it raises the hold requirement. At FF a flop-driven
       address misses by about 15 ps with no offset and by about 65 ps with
       a 50 ps offset. An earlier clock would break the port-skew window on
       the stall path.
     - serious
     - SRAM clock pins stay on the core clock net when the tree is built,
       and the tree builder balances them with the registers. The clock
       stage fails if one is more than 25 ps from the mean arrival. Delay
       cells on the row and enable nets of each bank, ahead of their
       fan-out to three macros, are added only where hold falls short. The
       data pins are behind the depth of the aligner.
     - Routed runs B3 and B6, hold at FF
   * - DR16
     - Sign-off adds the specification's 1.0 mW to the Liberty power of each
       macro, which is 1.345 pJ a transition on each clock pin. That gives
       about 5.4 mW a macro and 130 mW for the 24, not 24 mW, so a grid that
       just meets 2.5% at 1.0 mW a macro fails.
     - serious
     - The grid over each macro is sized for about 8 mA.
     - Sign-off power and ir, not judged in run S1
   * - DR17
     - ``reg_rdata`` left a ``core_clk`` register and the request fields were
       captured in the core domain, while the port budgets are 5 ns on
       ``cfg_clk``. Sign-off would time a 1.25 ns path between the domains
       against a 5 ns output delay.
     - serious
     - All ``reg_*`` ports are timed against ``cfg_clk`` alone. The request
       fields are captured in ``cfg_clk`` flops, and the read data is loaded
       into a ``cfg_clk`` register by the synchronized acknowledge (69
       flops in the cfg domain after synthesis).
     - Sign-off timing and crossings
   * - DR18
     - Eight bank columns of 6.08 um with gaps of 16 um need 176.6 um
       against an outline of about 176 um, before halos.
     - minor
     - Superseded by DR14. The channel widths are derived from the outline.
     - Floorplan check
   * - DR19
     - The captured length was a difference of ring positions, which wraps
       with the share. In SMT mode a loop body of 129 to 192 ops (257 to 320
       in single-thread mode) gives a difference of 1 to 64, passes the
       length limit, and locks and replays a short run of entries that is
       not the loop.
     - serious
     - Each candidate counts the ops of its thread since its last branch
       exactly, saturating above 64, and the captured length is that count.
     - Bench run test=long_loops
   * - DR20
     - A flush during a stall cleared valid bits only when the bundle held
       the flushed thread, and then reloaded the whole read stage. With the
       bundle holding thread 1 and stage X holding thread 0, a redirect of
       thread 0 let its flushed ops in stage X reach allocation after the
       stall. With the threads the other way round, the ops of thread 1
       waiting in stage X were lost.
     - serious
     - A flush during a stall clears only the valid bits of the flushed
       thread, in the bundle and in stage X, and resets the pointers of that
       thread. All state of the other thread stays held.
     - Bench run test=redirects
   * - DR21
     - ``dec_ready`` was forced low from the first stage of the core reset
       synchronizer. That flop samples the asynchronous reset and can be
       metastable, and it fed logic other than the second stage, so a
       metastable value could reach ``dec_ready`` at the port.
     - serious
     - The synchronizer has three stages. ``dec_ready`` is forced low from
       the second and the internal reset comes from the third, which keeps
       the one-cycle lead.
     - Bench run test=core_reset, and the crossings check of sign-off timing
       and crossings

Listed weaknesses
-----------------

Six mutants of the sign-off draw survive the testbench, seven since release
1.2, and a formal search on them (run record *Formal search on the surviving
mutants*) shows where the logic holds more than the function at the ports
needs. The RTL is frozen and was not changed for them. Mutant rows are
numbered here in the draw of releases 1.2 to 1.4, which is one draw. The
draw of releases 1.0 and 1.1 has no row 6, so its rows 19, 21 and 22 are
rows 20, 22 and 23 here, and the run record of the formal search gives both
numbers. The cell counts come from a generic
synthesis of each unit and overlap.

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 40

   * - Id
     - Weakness
     - Cells
     - Evidence
   * - W1
     - The step captured for the first branch of a group is never used,
       because every chain of the group starts armed.
     - Part of the 4,070 cells of the captured steps of all slots
     - Proved: forcing that step to 0, in every slot at once or in any one
       slot, changes no output (mutant row 23).
   * - W2
     - The count carried to slot 7 at rank 6 is never reached. Such a run
       needs seven captured branches ending at slot 7, whose first branch
       would sit at slot 1 at distance 1 from the group before, and no input
       gives that. At slot 6 the same count is reached.
     - Part of the 1,792 cells of the carried counts of all slots
     - Proved for slot 7 and for slots 0 to 5, where rank 6 cannot occur,
       for every candidate (mutant row 20). At slot 6 an input sequence
       changes ``alloc_slot``, and the bench catches it.
   * - W3
     - The lock bits are set, and their body range is decoded, for entries
       that no replay window reads outside a body whose bits are already
       set.
     - 256 lock flops, 2,997 cells with their next-state logic, 2,480 in
       the body range, 368 in the window read
     - Proved from release 1.7 (run record *Formal search on the
       surviving mutants*, Lock bits by invariant, run F6): a replaying
       thread's window reads only locked entries up to the body end, by an
       inductive invariant of 18 clauses (``make -f formal/formal.mk
       formal_lock``, seen to fail on a lock set one edge late), and a lock
       bit set in every cycle, set by reset and flush, a forced body end or
       a forced window lock bit (mutant rows 1, 15, 17 and 22) changes no
       output. Before it, no output differed within 19 to 28 cycles of reset
       and the unbounded proofs ended undecided (F1). The design's bench
       checks the invariant at the ports in every run
       (``replay_within_body``).
   * - W4
     - The register stage that makes a wait bound of 0 act as 1 is not
       needed: the thread choice compares the bound only with the wait
       count after a waiting cycle, which is at least 1, so bounds 0 and 1
       act alike without it.
     - A few gates of ``uoq_regs``
     - Proved: mutant row 6, which turns the test
       for 0 into a test for 1, changes no next state and no output in any
       state of the step model (run F3, a SAT check with every flop free).
   * - W5
     - The ``detector`` run of the design's bench fails at every sixth seed
       tried (1, 7, 13 and on to 61) with "the loop's ops did not transfer
       in groups of 8, 7 and 8", the bench's check of its own stimulus. At
       seed 13 the bench's front end offers groups of 8, 8 and 7 (it takes
       the new group size a cycle late after it is enabled), and the design
       transfers them as offered, so the run stops before the one-op loop
       that it builds is judged. The released seed 12 passes.
     - None in the design; the one-op loop case goes unjudged at those
       seeds
     - Seen in extra seeds of release 1.3's bench work, outside sign-off;
       seed 13 traced cycle by cycle with the bench's verbose output. At
       those seeds the register write returns before the bench samples
       the group size. Release 1.4's bench waits one cycle before it
       enables the loop's front end, and passes at seeds 1 to 64 (11 of 64
       failed before)
   * - W6
     - Near a flush, a mode change or a core reset, and after an empty
       bundle, the design's bench restarts its wait count from zero, so a
       longer wait there could be missed. Waits during a write's handshake
       are held only to the larger of the two bounds, and a bound write
       cut by a port reset or performed just before a core reset's first
       edge is tested only by the wait bound bench.
     - None
     - By reasoning about the bench of release 1.3
   * - W7
     - At the reset value of 7, random SMT traffic seldom makes a thread
       wait up to the bound, so the per-cycle check of waits against the
       bound is mostly exercised by the directed mixed-case phases (waits
       that reached the bound fell from 108 to 0 in the bubbles run, 48 to
       0 in the detector run and 68 to 4 in the workload run). The unit
       bench of the register port was run by neither make nor sign-off
       until release 1.4, whose checks of the fix run it on the patched RTL
       (``make reg_port_sim``, and ``reg_port_sim_bad`` on release 1.3's).
     - None
     - Counted on release 1.4's bench against release 1.3's. Covered from
       release 1.7: a random SMT phase at the reset value opens the
       ``bubbles`` run, and 84 of its choices reach the bound (FIGURE
       ``smt_random_bound_waits``, which fails at 0; ``make
       bench_wait_due_bad`` and ``bench_bound_waits_bad``)
   * - W8
     - A metal-only fix reaches only register inputs whose wiring the
       route stage left below M5. In the standard outline of release 1.5
       the data inputs of all three wait-bound flops have M5 wiring, so
       release 1.4's change could not be made again in metal on it, and
       nothing keeps the nets of likely fixes low.
     - None in the design; the stage stops and names the wiring
     - Found with the fix stage's test patch of release 1.5; the stop is
       seen in ``make metal_fix_layers_bad``
   * - W9
     - Sign-off's own proof of mutant row 20 ends within its time in some
       runs and not in others, so the mutant figure reads 23 or 24 of 30
       from run to run (G11, G12, S10) with the same RTL and bench.
     - None
     - Seen across runs G11, G12 and S10. Restated in release 1.7 (run
       M1): neither of sign-off's two proofs of row 20, nor of any other
       survivor, gave a verdict at 1,800 s of CPU, 90 times its limit, so
       the runs that counted row 20 did not differ by time alone, and no
       ``patience`` makes the figure stable
   * - W10
     - The 900 MHz grade spends 21.2% of its logic cells in SLVT against
       the limit of 25%, since setup repair may take SLVT there. A later
       base-layer change of the grade that needs more repair has 3.8
       points left.
     - None; a metal-only fix uses RVT spares and adds none
     - The SLVT check of the grade's routed layout (run G13)
   * - W11
     - The 900 MHz grade has its own synthesis, placement, scan order and
       spare cells, so a metal-only fix, test patterns and timing views of
       one grade cannot serve the other.
     - None
     - By construction of the grade's flow variant (specification, 900 MHz
       speed grade)
   * - W12
     - The design bench's register-port monitor ignores ``reg_ack`` falling
       while ``reg_req`` is high from three edges before a port reset to one
       edge after it, and its handshake allows 400 edges for ``reg_ack`` to
       fall. This window hid release 1.7's clear of ``reg_ack`` at E3.
     - None (bench)
     - The one-edge reset case of run ``test=cfg_reset`` checks that
       ``reg_ack`` stays high until ``reg_req`` falls; the monitor is as it
       was.
   * - W13
     - In the one-edge reset case a second performance of a
       ``SMT_WAIT_BOUND`` write leaves the same value, so only a lost write
       shows there, and a doubled W1C of ``PARITY_STATUS`` shows only
       because the case lets a stall go at ``reg_ack``, so that a new
       mismatch lands between the two performances.
     - None (bench)
     - ``PARITY_INJECT`` and the ``reg_ack`` check catch a second
       performance (``bench_cfg_pulse_bad``, ``reg_port_pulse_bad``).
   * - W14
     - No bench measures the cycles from an op's transfer to its allocation
       beside a replaying thread. The benches check each choice against
       the rules (a thread with ops waits no longer than the bound, and a
       bundle takes every ready op of its thread up to eight), and the
       latency bounds of the waiting thread (interface, Latency and
       throughput) rest on reasoning from those rules. A bound that does
       not follow from them, such as 4 + M for an op behind eight older
       ops of its thread, is not caught.
     - None in the design; a wrong latency bound in the documents goes
       unseen
     - By reasoning about the benches' checks of the thread choice
       (``tb/uoq_tb.sv``, ``tb/uoq_wait_bound_tb.sv``), release 1.8.2

SRAM clock gating
-----------------

The plan of release 1.1, which gates the write and read clocks of each SRAM
bank (specification, SRAM clocking), was reviewed in the same way by one
reviewer who had no part in it and was given only the statement of work and
the specification. The reviewer worked the stall window, both resets, a
flush and a lock during a stall, the fill, SMT alternation, wrapped bodies
of 3, 8 and 10 ops and across the share wrap, writes into a held row and
scan shift through the plan, and found the function sound in each. The
findings concern the clock structure, the timing budgets and the document.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV1
     - A read gate captures the stall, so its clock pin stays at the
       register mean, and its macro pins lag by the gate's delay. Hold at
       the read address and ``ren_in`` pins, 27 ps at FF in release 1.0,
       goes negative once that delay passes about 21 ps, and the plan
       names no remedy.
     - moderate
     - The tree builder clocks each SRAM gate early by the delay of the gate
       and the buffer behind it, so the macro pins stay balanced with the
       registers, and the clock stage keeps its 25 ps window on all 48
       pins. ``ren_in`` joins the nets that may take a delay cell ahead of
       the macros. The read gate's early clock shortens the stall's window
       to the gate instead, as for the bundle gates.
     - Clock stage reports of the SRAM clock pins and the SRAM input hold
       (run G1), hold at FF and setup at SS in sign-off (run S6)
   * - RV2
     - The 25 ps window lets a write gate's pins lag by 20 ps at FF, which
       would take the worst shift hold path, +6.8 ps into an SRAM write data
       pin (run S4), to between -7 and -21 ps on that bank's data pins.
     - moderate
     - As for RV1, the write gates are clocked early by their own delay. The
       pins' arrival is reported against release 1.0, and hold repair after
       the tree meets what remains.
     - Clock stage report of the SRAM clock pins (run G1), shift hold at FF
       in sign-off (run S6)
   * - RV3
     - The clock tree section still put the SRAM clock pins on the core
       clock net and the read rows on the stall's port path, and a tie cell
       still drove each macro's ``ren_in``, which the gating now drives.
     - moderate
     - The clock tree section describes the gates, and the tie-cell step
       ties only the write masks. That step fails when a pin it would tie
       has another driver.
     - Floorplan stage (run G1)
   * - RV4
     - The timing budgets still listed ``alloc_stall`` to the SRAM read
       rows, which no stall path reaches any more, and left out the read
       gates.
     - minor
     - The row names the read gates, with the AND gate and the gate's
       enable setup.
     - The clock stage's stall report and sign-off setup at SS (run S6)
   * - RV5
     - The read table gave no read edge at the first edge of a core reset
       and none for a flushed thread, without saying what masks the choice
       in those cycles.
     - minor
     - The read control masks the banks read with the internal reset, and
       the thread choice leaves out a thread whose redirect is registered,
       so neither has a read edge. The specification says so.
     - Bench uoq_sram_clock_tb, rules core_reset and stall, and the
       assertion that the banks read are those whose lanes stage X takes
   * - RV6
     - The scan section still counted 7,160 loads on ``scan_en``, which is
       the count before the 16 new gates.
     - minor
     - Corrected to 7,176.
     - Scan shift check through every chain (run S6)

The gating replaces the fix of DR8. A stalled bank is no longer read
again, because its read clock has no edge, and the macro model keeps its
output when no edge comes. It still drives the output unknown after an edge
without a read, which the read gate never gives in functional mode. Bench
run test=stalls and the bench uoq_sram_clock_tb (rules stall and read_hold)
cover it.

The reviewer's power estimate put the block at 100 to 117 mW for a read
rate of 0.55 to 0.88, and at 119.5 mW if every bank were read in every
cycle without a stall. The measured figures are in the run record of
release 1.1.

SMT wait bound
--------------

The plan of release 1.2, which makes the thread choice's wait bound a
register field (specification, Wait bound), was reviewed in the same way by
one reviewer who had no part in it and was given only the requirements, the
specification and the interface. The reviewer worked writes of the field
while a thread had waited N - 1 cycles and with N below the current count,
two threads that cannot fill, a lock and a flush of a due thread, SMT mode
changes, stalls before, during and after a thread becomes due, N of 0, 1 and
7, the mixed-case throughput, and each reset. The throughput table, the
longest wait, the alternation of two threads that cannot fill and the
behaviour at the reset value held. The findings concern rules that the plan
stated twice or not at all.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WB1
     - At N = 2 a thread becomes due after two waits, N = 7 is written, and
       the next edge has a stall. If the wait state were loaded at that edge
       it would fall back to 1 and the thread would wait five more cycles,
       while the plan said a due thread stays due. The plan did not say
       whether the wait state holds at a stall edge.
     - moderate
     - The count and the wait state both hold at an edge with a stall, as
       the RTL does, and a new bound first acts at the next edge without a
       stall.
     - Wait bound bench, run ``stall_write``
   * - WB2
     - N = 7 is lowered to 1 while a thread has waited 3 cycles. The
       specification said the edge after the load uses the old bound and
       the interface said it uses the new one, which differ by one cycle,
       and neither edge is visible at the ports.
     - moderate
     - One rule in the specification: the edge that loads the register uses
       the old bound and every later edge the new one. The interface gives
       the port view: a wait that overlaps the write's handshake lasts at
       most the larger bound, one that starts after ``reg_ack`` at most the
       new one.
     - Wait bound bench, runs ``raise``, ``lower`` and ``stall_write``;
       released bench's starvation check
   * - WB3
     - At N = 2 a thread locks, waits two cycles for its fill, is chosen
       for the fill, which gives an empty bundle, and loses the next tie, so
       it goes four cycles without a bundle, against "served after at most
       N cycles" in the interface.
     - moderate
     - The interface states that the first choice after a lock is a fill
       that gives an empty bundle, so a thread can go M + 2 choices without
       a bundle across its lock. The function is that of release 1.1.
     - Released bench, runs ``smt`` and ``bodies``; wait bound bench, runs
       ``random``
   * - WB4
     - A write of the field is performed in the core domain one cycle
       before a core reset, whose first edge loads 2. The acknowledge
       rises during or after the reset, and a read returns 2, while both
       documents said the access is performed once after the reset.
     - moderate
     - Both outcomes are stated, for every register: an access performed
       before the first reset edge is not repeated and its value is
       replaced by the reset value, and any other access is performed once
       after the reset.
     - Wait bound bench, run ``core_reset``; released bench, run
       ``core_reset``
   * - WB5
     - A write of N = 5 is in the core synchronizer when the port reset
       arrives and is still performed, while the plan said a port reset
       leaves the bound as it is.
     - minor
     - The plan refers to the interface's rule that such a write may or may
       not be performed.
     - Wait bound bench, run ``cfg_reset``
   * - WB6
     - At N = 0 the formula (9N + 1) / (N + 1) gives 1 op a cycle and the
       wait 0, while the block acts as N = 1 (5 ops a cycle, waits of one).
     - minor
     - Formula and waits use the effective bound M = max(N, 1), and the
       table has a column for 0 or 1.
     - Wait bound bench, run ``bound0``
   * - WB7
     - The six count flops, which the stall holds, and the three register
       flops are missing from the specification's counts of stall loads,
       flops by unit and scan enable loads, and the claim that the stall's
       paths keep their timing rests on no run.
     - minor
     - The counts are updated, and the stall's paths to the bundle and read
       gates are kept by the ECO stage and timed by sign-off.
     - ECO stage report and sign-off timing (run S7)
   * - WB8
     - Thread 1's read pointer in single-thread mode is not defined, so
       whether it can have ops there, and wait, was open.
     - minor
     - Thread 1 has no ops unless SMT mode is in effect, which the RTL
       gives by masking it.
     - Wait bound bench, run ``single``
   * - WB9
     - After a mode change two threads that can fill meet with both counts
       at 0, and the last-chosen record that decides between them had no
       stated value after a reset, a mode change or a flush.
     - minor
     - A core reset records thread 0 as chosen last, and a mode change or a
       flush leaves the record.
     - The design's bench, run ``core_reset``: after a core reset thread 1
       goes first, after a flush and after a mode change the record holds
       (release 1.3, runs S8 and R4). The alternation checks of runs
       ``smt`` and ``bound7`` as before.

The testbench written from the fixed plan added four points to the
interface, which now gives them: when an op counts as ready for the choice
and when a choice reaches the bundle, that a thread which cannot fill is
chosen only once it is due (the lower bound that the throughput rests on),
that the edge at which a write of the field acts can only be bounded by the
handshake, and that the state in the first cycle after a core reset can only
be seen through the read-back and through the behaviour once SMT mode is set
again, because a core reset also returns the block to single-thread mode.

Spare cells
-----------

The plan of release 1.3 for spare cells (specification, Spare cells and
Metal-only fix) was reviewed before the flow changed, by one reviewer who
had no part in it and was given the requirements and the specification
only. The reviewer worked the cell mix against likely fixes, the flop's
ties, the tie loads, the placement rules and the share, and the steps of a
metal-only fix. The plan was changed for SC1 to SC3, SC6, SC8 and SC12
before the flow was written, and the text for the others.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC1
     - The 16 um lattice, the 11 um lattice over the control units and the
       coverage pass give more clusters than 2% allows, and the share's
       base was not defined.
     - major
     - The share is spare cells over all placed cells with a signal pin.
       The lattice is fitted to the centre between the edge bands, its
       pitch is 18 um and the dense pitch 13 um over the central 80% of
       each unit's registers, and the coverage pass takes the spot that
       covers the most uncovered samples.
     - Placement report and spare-cell check (run G9: 59 clusters, 1.78%)
   * - SC2
     - A spare flop tied off and on no chain breaks full scan once a fix
       uses it, and joining it to a chain in metal changes a chain's
       length and polarity.
     - major
     - The spare flops are stitched into the chains in the release, with
       only ``D`` tied, so a fix moves ``D`` alone.
     - Scan shift check through every chain (run G9: 445 or 446 flops a
       core chain, 7,195 in all)
   * - SC3
     - A 1.62 um strip holds an SRAM clock gate, so the gates of the outer
       banks would move beside their pins, across the inner column from
       the stall.
     - major
     - The SRAM clock gates keep to rows wider than 5 um, at the inner
       column's face as before.
     - SRAM clock gate placement report and sign-off timing of the stall's
       paths (run S8)
   * - SC4
     - The fix's steps relied on timing repair, which adds cells, and did
       not say what a metal-only fix cannot do.
     - moderate
     - Repair is not run in a fix. The specification lists what a
       metal-only fix cannot do and sends such a change to a functional
       ECO or a new base layer.
     - Specification, Metal-only fix (no fix is made in release 1.3)
   * - SC5
     - The functional ECO's patch could reuse a spare's constant output,
       and its sweep could remove spares. The spare-cell check fails on any
       layout after a fix.
     - moderate
     - The patch finder never matches a net that a spare drives, and the
       sweep keeps dont_touch cells. A fix hands the check the list of
       spares that it used.
     - Not run: no ECO is made in release 1.3
   * - SC6
     - One tie-low cell for all 37 inputs of a cluster came near its
       capacitance limit, and a fix had no constant 1.
     - moderate
     - Each cluster has a tie-low and a tie-high cell, and the inputs
       alternate between them a cell at a time (at most 21 on one net).
     - Sign-off electrical check (run S8)
   * - SC7
     - The mix lacks a delay cell, a four-input gate and a second inverter
       of each strength, and AOI22 was said to give a majority term.
     - minor
     - The text is corrected. Hold is mended with spare buffers, and a
       larger fix draws on nearby clusters. The mix stays as planned to
       keep within the share.
     - Specification, Spare cells
   * - SC8
     - The 20 um target held only at the samples, and only for the points,
       not for the clusters as laid.
     - moderate
     - The stage fails if any row site lies more than 20 um from a laid
       cluster's bounding box, and the check measures every placed logic
       cell to the bounding boxes.
     - Placement report (18.5 um) and spare-cell check (18.0 um), run G9
   * - SC9
     - The metal-only sign-off did not hold the clock tree.
     - minor
     - ``clock_tree`` joins the ``[frozen]`` keep of a fix.
     - Specification, Metal-only fix
   * - SC10
     - The views to hand off after a fix were not named.
     - minor
     - The abstract stays byte for byte, and the netlist, parasitics and
       timing models are handed off again.
     - Specification, Metal-only fix
   * - SC11
     - A cluster's pins and the reach of a fix's wires through the crowded
       south band are not shown to route, and no trial fix was made.
     - moderate
     - Every spare input is routed to its tie net in the release. A trial
       fix on a copy was not made, and is listed as a weakness.
     - Router checks (run S8); trial not run
   * - SC12
     - A free spare flop could be swept or missed by the stitch and the
       scan checks.
     - minor
     - The flop is in a chain, so the stitch, the restitch after the tree
       and the scan checks treat it as any register. Nothing in the flow
       sweeps a loaded register.
     - Floorplan check and scan shift check (run G9)
   * - SC13
     - Continuous integration would not see the spares if it stopped at
       placement.
     - minor
     - It runs to detailed routing and runs the spare-cell check and its
       bad input.
     - CI (``make test``)
   * - SC14
     - The functional ECO's text had the change made in ``rtl/``, while
       the requirements keep the released RTL and put the change in a
       patch.
     - moderate
     - The ECO stage takes patches in ``eco/`` as in release 1.2, on the
       release's own layout.
     - Specification, Functional ECO
   * - SC15
     - The Vt claim, the naming of the spares, the size of "a few gates"
       and the run behind the edge bands were not given.
     - minor
     - Stated in the specification.
     - Specification, Spare cells


Wait bound reset value in metal
-------------------------------

The plan of release 1.4 (specification, Wait bound and Fix of release 1.4,
and the interface's register table and resets) was reviewed before any
patch landed, by one reviewer who had no part in it and was given the
requirements and the plan. The reviewer worked a write that meets a core
reset, a write cut by a register-port reset, the first choice after a core
reset at bound 7, a mode change and a flush at 7, the empty-queue latency
in SMT mode with the other thread idle, scan shift and capture through the
changed flops, and the fix's logic, spares, clusters and layers, and ran the
fix stage's mapping step on release 1.3's routed layout. The write against
both resets, the first choice (thread 1 when both can fill or neither can),
the mode change, the flush, the latency without a lock and scan held. The
plan was changed for every finding below before the fix was recorded.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-1
     - The plan gave two spares a bit, all from cluster 15, while the
       stage's mapping takes one ``AO22x1`` a bit, used as an OR with two
       inputs on tie-high, from clusters 36 and 15.
     - major
     - The plan states the fix that the stage makes, and the stage's rules
       decide it.
     - Fix stage report (run G10)
   * - R14-2
     - With clusters 15 and 36 both in use, 159 logic cells lie more than
       20 um from a complete cluster (23.8 um at worst), which the
       spare-cell check fails. The plan said nothing of the reach after a
       fix.
     - major
     - The stage takes as few clusters as it can, then as few spares, and
       requires every logic cell within 20 um of a cluster that the fix
       leaves complete. Cluster 36 alone serves both bits (an ``AO22x1``
       and an ``XNOR2x2``) and leaves 17.9 um.
     - Fix stage report and spare-cell check with the spares used (run G10)
   * - R14-3
     - Two nets of the inverted reset's tree carry wiring on M5 to M7. A
       touched net is rerouted whole on M2 to M4, so taking one of them
       would change M5 to M7. M1 was named as a routing layer, and the
       base layers were not defined.
     - moderate
     - The stage takes only nets whose release wiring lies within M1 to
       M4. The fix routes on M2 to M4 with M1 for pin access. The base
       layers are the cells, fill included, with their masters and places.
     - Sign-off frozen check with ``base_layers`` and the layers V4 to M7
       (run G10)
   * - R14-4
     - No testbench patch was planned, and the released bench fails on
       the new RTL ("reset values: address 6 reads 00000007, expected
       00000002").
     - moderate
     - ``eco/tb.patch`` edits the model and the benches for the reset
       value, with every edit listed in the run record.
     - The design's bench and the wait bound bench on the patched RTL
   * - R14-5
     - Across the waiting thread's own lock, the fill takes a choice and
       the chosen-last record one more, so its locking group reaches
       allocation at 6 + M cycles, not 4 + M.
     - moderate
     - The specification and the interface state 6 + M for the thread's ops
       that are not yet chosen at its lock edge, those of the locking group
       included.
     - Specification, Wait bound
   * - R14-6
     - The requirement of at most 5 cycles through an empty queue was not
       read for SMT, where a thread beside a replaying one now waits up to
       11 cycles out of reset (6 in release 1.3).
     - moderate
     - The requirement is read with no op of either thread in the queue;
       beside a replaying thread the queue is not empty. The interface
       gives the waiting thread's latency at any bound (Latency and
       throughput), and the integration notes refer to it.
     - Empty-queue latency checked at the reset value in both modes by
       the design's bench
   * - R14-7
     - The claim of 8 ops a cycle beside any thread that cannot fill is
       too broad: a thread decoded at half an op a cycle gives 7.5 at
       N = 7.
     - minor
     - The claim names one op a cycle, and the general rate
       8M / (M + 1) + r is given.
     - Specification, Throughput
   * - R14-8
     - "The reset" was not named. The early stage of the synchronizer
       would load 0 at the edge that ends the reset.
     - minor
     - The plan names the internal core reset, the third stage of
       ``u_core_reset_sync``.
     - Sign-off equivalence with the resynthesized patched RTL
   * - R14-9
     - The reset's path to the bound's flops is one gate shorter than in
       release 1.3, and hold was not addressed.
     - minor
     - Hold at FF in both modes is judged on the fixed layout, and a miss
       would take a spare ``BUFx2`` in series.
     - Sign-off hold at FF, both modes
   * - R14-10
     - The interface's register row cited a section "Read side" that it
       does not have.
     - minor
     - The row cites Latency and throughput.
     - Interface, Registers

Compact derivative
------------------

The plan of release 1.5 (specification, Compact derivative) was reviewed
after the placement and global-route trials that shaped it and before its
first sign-off, by one reviewer who had no part in it and was given the
requirements, the plan, the flow's settings and the reports of the placed
and routed derivative. The reviewer recomputed the die, core, saving,
aspect, starting utilization, centre width, track counts, pin spacing and
drop factor and found them right. The findings below changed the plan, the
grid, the spare-cell stage and the checks before the release was recorded.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The plan's stall figures (82 ps against 60 ps) were ideal-clock
       slacks to flops at placement. The limiting ends are the clock-gate
       enables, where the routed derivative had 23.4 ps against the
       standard's 44.6 ps in the flow's timing (run K9). The run from the
       south pin to the farthest read gate is only 4.5% shorter, since its
       vertical leg dominates.
     - major
     - The plan budgets the stall from the routed gate enables and states
       the derivative's smaller margin. In the final floorplan (run K13)
       the flow's timing gives 32.5 ps against 46.8 ps, and sign-off 36.3
       ps at SS, the block's worst setup path in both outlines. No floor
       above the period, uncertainty and derates of the limits is set, and
       a metal-only fix must keep off the stall's nets (specification,
       Metal-only fix).
     - Sign-off setup at SS, both modes (run G11)
   * - K2
     - The flow's drop estimate of the derivative was 1.86% on both rails
       against 1.60% and 1.46% in the standard, with the worst instances
       in the logic, not at the macros. The plan's factor of 1.24 predicts
       the mean drop but not the worst, and its claim that the macros
       dominate was wrong.
     - major
     - The centre keeps the standard's 12 M7 pairs, about 9.6 um apart,
       which brought the flow's estimate to 1.35% and 1.38% (run K13).
       The claim is removed, and the plan gives the block's drop against
       the whole 2.5% per rail, which the requirements assign to the block
       as signed off with its M7 pins fed.
     - Sign-off ir, 0.97% (run G11)
   * - K3
     - The plan promised release 1.4's function "from the same netlist",
       while release 1.4 is a metal-only fix on release 1.3's spare cells,
       which the derivative does not have. Which reset value the derivative
       carries could not be read from the plan.
     - major
     - Release 1.5 folds release 1.4's change into ``rtl/`` and ``tb/``,
       and both outlines are synthesized once from that RTL. Every spare
       cell is unused. The derivative has its own sign-off configuration
       with the same locked limits and the goal of at most 17,000 um2.
     - Sign-off equiv, rtl and bench with the released testbench (run
       G11), lock
   * - K4
     - The placer's routability mode raised its target density from 0.64
       to 0.71 and then 0.84, so the stated cap never held, and the
       plan's 62% was a figure after the clock tree.
     - moderate
     - The plan says what the placer does: it starts at 0.64 against the
       53% it sees itself, and its routability mode raises the target
       where it swells cells. The settings' comments give the derivative's
       own figures.
     - Placement log (run K13)
   * - K5
     - The requirements give 46% starting utilization and 1.6:1, which
       cannot hold at 17,000 um2: 8,430 um2 at 46% needs 18,326 um2 of
       core.
     - moderate
     - The plan states the departure with that arithmetic. The floorplan
       check judges the derivative against its own 53% +/- 1 point and
       its die limits, and the standard still against 46% and 1.6:1.
     - check_floorplan and check_floorplan_compact_bad in CI
   * - K6
     - With one spare flop a cluster, the chains' lengths follow the
       cluster count, so the derivative's chains are not those of the
       standard and some change polarity at ``scan_out``.
     - moderate
     - The plan gives each outline's chain lengths, and the scan shift
       check traces the chains from each outline's own netlist and record.
       The integration notes give the derivative's chains.
     - Own scan shift check through all 17 chains (run G11)
   * - K7
     - The standard outline, rebuilt from the folded RTL, laid 66
       clusters, 1,056 spare cells or 2.004% of the placed logic cells,
       over the 2% limit. The plan's counts contradicted the Spare cells
       section.
     - moderate
     - The placement stage prunes every cluster that the coverage does not
       need. The standard lays 54 clusters (1.67%), the derivative 46
       (1.43%), with every logic cell within 18.1 um of a complete
       cluster.
     - Own spare check on both routed outlines (runs G11, G12)
   * - K8
     - The plan described a router setting (15% of M4 and M6 held back)
       that the settings did not make, the global route after repair
       reported no final overflow figure, and the routability probe's
       reports came from an earlier run.
     - moderate
     - The setting and its sentence are gone, the route stage prints the
       overflow after repair (0 in run K13), and the plan's figures come
       from run K13 alone.
     - Route log (run K13)
   * - K9
     - The horizontal budget left out the M4 tracks that the via stacks of
       the M5 straps take. At a strap column the crossbars fill 71% of the
       tracks, or 84% of what global routing may use.
     - moderate
     - The plan gives the capacity at a strap column, where every
       overflow of the trials lay, and explains the pitch of 5.7 um on the
       router's grid from it.
     - Global route after repair, no overflow (run K13)
   * - K10
     - The channel count left out the gated SRAM clocks, the write-mask
       ties, the west pins that drop to their buffers in the strip, and
       the channel's M7 pair.
     - minor
     - The plan lists the channel's wires by kind against its 90 M5
       tracks and the M6 tracks over the inner column.
     - Router and sign-off DRC, no violation (run G11)
   * - K11
     - The claim of a free M5 track beside every pin cannot hold on the
       south edge: 2,347 tracks hold at most 1,174 pins with none
       adjacent, against 1,201.
     - minor
     - The plan states the number of adjacent south pins and that pin
       access routed clean.
     - Router and sign-off DRC at the south pin row (run G11)
   * - K12
     - The plan compared no hand-off view or port timing of the derivative
       with the standard's, and left power, port skew, SLVT, DRC, LVS,
       coverage and latency unaddressed.
     - moderate
     - The plan lists each target with its check, and the own check
       ``compare_views`` judges each port group's timing against the
       standard's in the direction that costs the chip. The integration
       notes give the derivative's ports, latencies and power.
     - compare_views and compare_views_bad, sign-off of the derivative
       (run G11)
   * - K13
     - Nothing showed the east margin free to remove: the east macros end
       1.1 um from the die edge.
     - minor
     - The abstract check confirms that no pin lies on the east edge and
       that nothing passes the die, and the integration notes give the
       east clearance.
     - check_lef on the derivative's abstract (run G11)
   * - K14
     - The stall pin's x, the centre's width from macro to macro, the
       spacing of the M7 pairs and the floorplan's utilization and aspect
       settings were stated inconsistently.
     - minor
     - Corrected in the plan and the settings.
     - Specification, Compact derivative

900 MHz speed grade
-------------------

The plan of release 1.6 (specification, 900 MHz speed grade) was reviewed
after the timing analysis of the 800 MHz layout at the grade's constraints
(run N0) and the first two trials (N1, N2), and before the grade's first
sign-off. One reviewer who had no part in it was given the requirements,
the plan, both grades' locked limits, the constraints and the reports of
the 800 MHz layout timed at 1.111 ns, and ran two timing sessions of its
own on that layout. The reviewer recomputed every port budget, window,
share and bound and found them right (GR11). The findings below changed
the plan, the check of the timing models and the grade's sign-off
configuration before the release was recorded.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR1
     - The SLVT gates alone would not give the stall a margin at the
       banks' read gates. Each read gate leads its macro pins by 120 to
       140 ps, because one of its four leaves clocks the bank's read-row
       registers 100 um away, and its RVT enable setup is 68.3 ps at that
       clock slew. SLVT gains about 22 ps for a rising enable and 16 to 18
       ps for a falling one, against a miss of 20.1 ps after the tree in
       run N1: about +2 ps.
     - major
     - The plan counts the gain by edge, adds that the SLVT gate's faster
       clock to gated clock (27.3 against 44.3 ps) lets the tree clock it
       about 17 ps later, and sets a target of at least +15 ps at every
       stall end after the tree and after routing, with the gate moved
       below its first buffer as the next step.
     - +25.9 ps after the tree and +32.9 ps after routing in the flow's
       timing (run N2); sign-off +38.1 ps at the read gate of bank 5, both
       edges (run G13)
   * - GR2
     - The port budgets count from the registers' clock, so a shift of the
       grade's insertion moves every port window. N1's estimate after the
       tree was 23 to 27 ps later than the 800 MHz flow's at the same
       stage.
     - major
     - The plan states the grade's insertion, and the integration notes
       give the mean arrival and the reference register's arrival of both
       grades at every corner, with the budgets, views, power and scan
       order of the grade.
     - Sign-off mean arrival 285.2, 207.1 and 163.3 ps at SS, TT and FF
       against the standard's 287, 208 and 163 ps (runs G13, S11);
       integration notes, 900 MHz speed grade
   * - GR3
     - The plan's basis for the register paths (6 to 7% of 1,050 ps) was
       wrong: the worst path had 575.8 ps of its cell delay in SLVT
       already, so the gain had to come from its LVT half, at 13%. Hold
       cells, the SLVT share and the clock's own OCV on 290 ps of
       insertion were left unbounded.
     - major
     - Basis restated; the SLVT share is judged on logic cells as well as
       on all instances; hold at FF in both modes is in the estimates.
     - Register paths +46 ps or more after routing, hold +7.4 ps
       functional and +8.6 ps shift at FF, SLVT 21.2% of logic cells (run
       G13, W10)
   * - GR4
     - The check of the timing models added no clock arrival on the
       output side and left open which arrival counts, while sign-off
       counts each input budget from the reference register's late arrival
       (307.9 against a midway mean of 287.3 ps) and the limits drive each
       input from a BUFx2 (24 to 29 ps at SS).
     - moderate
     - The plan states the four conditions. ``views.tcl`` writes the
       reference register's early and late arrival and the driver's
       smallest and largest delay by input beside each model, and
       ``check_view_budgets`` uses them, reading each input's tables at its
       driver's slew. On the grade's models the stall's margin reads +34.4
       ps against +38.1 ps in sign-off (run S11).
     - check_view_budgets and check_view_budgets_bad (a stall arc raised
       by 100 ps, a pin removed, a reference file without the drivers);
       passed on the grade's models in run S11
   * - GR5
     - Nothing checked that the grade's outline, pins and abstract equal
       the standard's, or that the 800 MHz layouts stay as released after
       the constraint and flow changes.
     - moderate
     - The grade's sign-off holds its outline, ports, pins and pin order
       frozen against the routed standard; ``abstract_equal`` compares the
       abstracts byte for byte; the 800 MHz routed DEFs were compared
       before and after each change, and ``make views`` renews their views
       unchanged.
     - Sign-off frozen on the grade, abstract_equal and abstract_equal_bad,
       make views (runs G13, S11)
   * - GR6
     - Shift hold at FF was missing from the estimates, with the scan
       inputs' delay cells sized for the 800 MHz tree and SLVT scan flops
       shortening scan links.
     - moderate
     - Shift hold is in the estimates and judged at FF; the chains are
       stitched again by branch after the grade's own tree.
     - Sign-off shift hold +8.6 ps at FF; scan shift through all 17 chains
       on the grade's netlist (runs G13, S11)
   * - GR7
     - The second fallback (one gate per leaf) is a netlist change, not a
       clock-tree change, and needs shared enable nets and checks on every
       clone.
     - minor
     - Stated in the plan; not needed, since the first fix met the target.
     - Specification, 900 MHz speed grade, Stall window
   * - GR8
     - At 900 MHz each macro draws about 8.5 mA against the 8 mA for which
       the macros' grid reach was sized.
     - minor
     - The plan states it and leaves it to sign-off's drop map.
     - Sign-off drop 1.17% (runs G13, S11)
   * - GR9
     - The power estimate doubled the leakage: the 3.1 mW at TT is the
       macros', and the cells leak about 0.04 mW, so SLVT adds about 0.2
       mW.
     - minor
     - Basis corrected, power corner TT stated, and the source of the 135
       mW goal given.
     - Sign-off power 114.3 mW with 3.2 mW of leakage (runs G13, S11)
   * - GR10
     - Ambiguities: the sections on the stall, clock gating and budgets
       gave 1.25 ns figures without naming the grade; the stall window
       mixed the 800 MHz layout with N1's tree and called the reference
       register's late arrival the mean; synthesis gave two slack figures;
       the SLVT share had no denominator; a comment in the constraints
       called the reset synchronizers two-flop.
     - minor
     - Each corrected in the plan, the Timing budgets section and the
       constraints.
     - Specification, 900 MHz speed grade and Timing budgets
   * - GR11
     - Budgets recomputed (x 1.111/1.25, rounded up: 498, 552, 605, 720
       and 720 ps), windows after uncertainty (578, 524, 471 and 356 ps),
       the resets' and crossings' bound of one period and the register and
       scan ports' 5 ns: no fault.
     - none
     - None.
     - Locked limits of the grade; sign-off sdc and constrained checks
       (run G13)

Register port after a one-edge reset
------------------------------------

The plan of release 1.8 (specification, Register port and crossings, and
the interface's sections Register port and Resets) was reviewed before the
mended port landed, by one reviewer who had no part in it and was given
the requirements and the plan. The reviewer worked a reset that one edge
samples with ``reg_req`` raised as it ends, the same with ``reg_req``
raised in the reset's cycle or one cycle later, a reset of one or more
edges while an access is pending, back-to-back accesses, a request raised
while the previous acknowledge is crossing, a core reset at the same time
and a stopped ``cfg_clk``, with releases early and late against
``core_clk`` and every synchronizer resolving either way. The edge numbers
of the plan, the forced acknowledge and the synchronizers held where
``reg_req`` is sampled cleanly. The findings below changed the interface
and the plan before the release was recorded. None needed a change of the
mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18-1
     - A reset of exactly one period, its fall inside the capture window
       of E-1 and its release inside that of E0, with ``reg_req`` raised
       at the release and sampled high at E0 while E0 samples the reset.
       The request is taken at E1, cut at E3 and taken again at E6, so
       the write is performed twice.
     - major
     - The interface states that ``reg_req`` and the request fields meet
       the setup and hold of every ``cfg_clk`` edge, also around the
       requester's reset. An edge that samples ``reg_req`` high then
       samples no reset, and the case cannot arise. The one-period minimum
       stays.
     - Interface, Register port; the design's bench (run test=cfg_reset)
       and the register port's unit bench, with releases from 0.4 ns to
       7.8 ns after E0
   * - R18-2
     - ``reg_req`` dropped at the instant ``cfg_rst_n`` falls, inside the
       window of a take edge, so the request level and the field flops
       resolve apart and a register is written with the last access's
       data.
     - major
     - As for R18-1: ``reg_req`` changes only as timed against
       ``cfg_clk``, so a take edge never samples it changing.
     - Interface, Register port
   * - R18-3
     - "``reg_ack`` is low during it" does not hold between the fall of
       ``cfg_rst_n`` and the next edge, since the reset is synchronous.
     - minor
     - The interface states that ``reg_ack`` is low from the first edge
       that samples the reset, where the requester's ``reg_req`` is low.
     - The register port's unit bench checks that ``reg_ack`` falls at the
       first edge that samples ``reg_req`` low, and that it is low from
       the fourth edge of a reset on
   * - R18-4
     - "``reg_ack`` rises at the fourth edge after the first edge that
       samples ``reg_req`` high" is false after a reset (the take waits
       until Ek+5) and while a previous acknowledge is crossing.
     - minor
     - The interface gives ``reg_ack`` at the third edge after the take,
       the fourth edge only with the port idle, and the first take after
       a reset at Ek+5 at the earliest.
     - The register port's unit bench (``reg_ack`` at the fourth edge
       over 199 idle accesses). No test checks the edge of the first
       take after a reset.
   * - R18-5
     - A write that a long core reset holds and a register-port reset
       then cuts is never performed, and no row of Where requests meet
       covers both resets.
     - minor
     - A row states that such an access is performed at most once.
     - Interface, Where requests meet
