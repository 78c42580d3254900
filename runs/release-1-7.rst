Release 1.7: the mutant bar
===========================

Reason
------

Every layout of every release since 1.0 has signed OPEN on one item, the
mutant bar: the benches must catch 26 of 30 mutants drawn over all modules.
The review of release 1.6 found, in a clean-checkout ``make signoff`` of
bc03b11 (128.5 minutes), each of the three layouts SIGNOFF OPEN on the
mutant row alone, every own check passing, and the mutant figure 23 of 30
(76.7%), control logic 20 of 20. Sign-off proved row 19 of its draw equal
and replaced it; the survivors are rows 1, 6, 15, 17, 20, 22 and 23.

* Sign-off proves each survivor equal or not with a sequential proof under
  a CPU limit of 20 seconds (the ``.cmd`` beside each proof log), and every
  survivor's proof log was empty: no proof printed a verdict within its
  limit. That is also why row 20 is proved in some runs and not in others
  (design review, Listed weaknesses, W9).
* The configuration key ``patience`` multiplies every time-out of sign-off
  for a large design. The project never set it, although the block holds
  about 14,000 flops and 24 macros.
* The project proves rows 6, 20 and 23 equal at the ports (run F5). Rows 1,
  15, 17 and 22 are all in the per-entry lock bits of ``uoq_entry_state``
  and stay undecided after 19 to 28 cycles (run F1, W3). The lock bits are
  read only through ``window_lock`` in ``uoq_read_ctrl`` while a thread
  replays, and every entry that a replaying thread's windows read should
  lie in the body that ``lock_apply`` locked before the first replay read,
  so a lock bit stuck at 1, set early or set outside the body would change
  no output. That is an invariant to prove, not an assumption.

The release therefore (B) measures sign-off's own proof of each survivor
with longer CPU limits, (C) sets ``patience`` once, in the configuration
that the three layouts share, no larger than the measurement justifies,
(D) proves rows 1, 15, 17 and 22 equal by an inductive invariant of the
lock bits, with a bad input that breaks it, and checks the invariant in
the design's bench, and (E) gives every survivor that is still standing a
test, and closes W7 with a random SMT phase at the wait bound's reset
value. The RTL stays frozen, and the 800 MHz and 900 MHz netlists, routed
layouts and views stay byte for byte as released in 1.6. The testbench
lock is lifted for this release, so ``tb/`` may grow; the locked limits of
both grades stay locked.

Sign-off's proof times (M1)
---------------------------

Sign-off removes a proof's inputs when its mutant check ends, so the
inputs of each proof (``proofN.blif``, ``spreadN.blif`` and the reference
``proof.aig``) were copied while a mutant check of the standard outline
ran (``signoff run signoff/uoq.toml --only mutants``, 3.5 minutes, 23 of
30 caught, the same seven survivors as in S11 and R7). Each survivor's two
commands were then run as sign-off writes them in the ``.cmd`` beside the
log, from a copy of the folder and with the CPU limit raised from 20 and
21 seconds to 1,800 seconds, one core each and seven side by side: the
sequential proof of equivalence (``dprove`` after register
correspondence) and the analysis that sets a mutant aside when it changes
only what no output uses (``pdr``). The commands were not otherwise
changed.

.. list-table::
   :header-rows: 1

   * - Row
     - Proof of equivalence at 1,800 s
     - Set-aside analysis at 1,800 s
   * - 1
     - no verdict; CPU limit reached
     - no verdict; frame 6 at 1,711 s
   * - 6
     - undecided at its global conflict limit (5,000,000) after 1,683 s
     - no verdict; frame 6 at 1,793 s
   * - 15
     - no verdict; CPU limit reached
     - no verdict; frame 6 at 850 s, no frame after
   * - 17
     - no verdict; CPU limit reached
     - no verdict; frame 6 at 1,745 s
   * - 20
     - no verdict; CPU limit reached
     - no verdict; frame 5 at 699 s, no frame after
   * - 22
     - no verdict; CPU limit reached
     - no verdict; frame 6 at 1,397 s
   * - 23
     - no verdict; CPU limit reached
     - no verdict; frame 6 at 1,658 s

Each proof of equivalence first finds no difference in 4 or 5 frames of
bounded search within about a second and reaches its local conflict limit
(500), the only lines that sign-off's own logs of release 1.6 held for row
6. None of the fourteen commands gave a verdict at 90 times its limit, and
row 6's proof ends undecided on its conflict limit before its CPU limit,
so more time cannot decide it. The seven survivors therefore stay
survivors of sign-off at any ``patience`` up to 90, which would make each
sign-off run about 30 minutes longer.

Changes of the design's bench
-----------------------------

The testbench lock is lifted for this release, and the bench only grows:
every run, phase and check of release 1.6 stays, and the design's bench
still has its twelve runs. The change of ``tb/`` against release 1.6, by
file:

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``tb/uoq_tb.sv``
     - A random SMT phase opens the ``bubbles`` run, which never writes
       ``SMT_WAIT_BOUND``: thread 0 offers full groups and loops, thread 1
       sparse groups of 1 to 3 ops, with random short and long stalls. The
       existing per-cycle check of waits against the bound judges it. It
       prints ``FIGURE smt_random_bound_waits`` (the choices at which a
       waiting thread had reached the bound) and fails if that is 0. The
       phase draws from its own random stream and hands the run's stream
       back, so the later phases of the run draw as before.
     - W7: at the bound's reset value of 7, random SMT traffic seldom made
       a thread wait up to the bound (0 such waits in the ``bubbles`` run
       of release 1.6, 84 in sign-off's run of it now)
   * - ``tb/uoq_tb.sv``
     - The check ``replay_within_body``, called in every cycle of every
       run: once a locked thread has handed over its locking branch, every
       later op of the thread must be replayed, at the next entry of the
       body in body order (wrapping from its end to its start), and equal
       the body op stored there. A replayed op with no lock held, or before
       the locking branch, also fails. The order follows the ``entry``
       fields at the ports. The run's summary counts the replayed ops held
       to their bodies (89 in ``long_loops`` to 37,590 in ``parity``).
     - The invariant behind mutant rows 1, 15, 17 and 22 (W3), at the
       ports, since the bench may not reach inside the design
   * - ``tb/uoq_tb.sv``
     - In the same check, every bundle of the thread after the one that
       carried its locking branch, until the lock ends with a redirect,
       must have all eight slots valid.
     - The invariant P of run F6 at the ports: a replay window reads only
       locked entries up to the body end, so a missing lock bit shortens
       the replaying bundle

``tb/uoq_model.sv`` and the other benches are unchanged. Each new check was
seen to fail on a faulty copy of the RTL, and ``make bench_bad`` repeats
this in CI (Poppy, about 9 seconds for all five):

.. list-table::
   :header-rows: 1

   * - Target, faulty RTL
     - Run
     - First failing line
   * - ``bench_wait_due_bad``, a thread becomes due one choice after the
       bound (``smt_due_after_bound.patch``)
     - ``bubbles``, seed 11
     - thread 1 with ops waited 8 choices up to edge 145, wait bound 7
   * - ``bench_bound_waits_bad``, the bound resets to 2
       (``wait_bound_reset_2.patch``), with the error count unlimited
     - ``bubbles``, seed 11
     - thread 1 with 3 ops was chosen at edge 140 after waiting 2 choices,
       before it was due at bound 7; later ``FIGURE smt_random_bound_waits
       0`` and "no thread waited up to the wait bound's reset value in the
       random SMT phase"
   * - ``bench_lock_body_bad``, the window takes one lane past the body end
       (``replay_window_past_body_end.patch``)
     - ``workload``, seed 1
     - lock invariant: thread 0 bundle in cycle 687: slot 3 at entry 156
       follows the body end but is not replayed
   * - ``bench_replay_early_bad``, the window that reaches the body end is
       marked replayed as a whole (``replay_flag_before_body_end.patch``)
     - ``workload``, seed 1
     - lock invariant: thread 0 bundle in cycle 385: slot 0 at entry 235 is
       replayed before the body end at entry 242 was delivered
   * - ``bench_replay_short_bad``, ``window_lock`` of thread 0, bank 5,
       held at 0 (``mutants/mutant_lock_window0.patch``, the bad input of
       F6's step check)
     - ``workload``, seed 1
     - lock invariant: thread 0 bundle in cycle 386: bundle of 2 ops while
       the thread replays

With Verilator both replay faults fail first on the lock invariant in all
twelve runs. On the released RTL the twelve runs at seeds 101 to 108, and
the ``bubbles`` run at seeds 1 to 40, pass, with 55 to 109 waits at the
bound in the random phase. The twelve runs took 9.8 s of CPU together with
sign-off's Verilator build (8.2 s before), against the limit of 40 s.

Mutant check with patience set (M2)
-----------------------------------

With ``patience = 1`` in ``signoff/uoq_block.toml`` and the bench of this
release, the mutant check was run on each configuration alone
(``signoff run signoff/NAME.toml --only mutants``, each with its own
``--out``), one after the other, beside a layout build and the formal work
of this release.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Caught, all modules
     - Control logic
     - Survivors
     - Time
   * - ``uoq``, M1 (release 1.6's bench)
     - 23 of 30 (76.7%)
     - 20 of 20
     - 1, 6, 15, 17, 20, 22, 23
     - 211 s
   * - ``uoq``, M2
     - 23 of 30 (76.7%)
     - 20 of 20
     - 1, 6, 15, 17, 20, 22, 23
     - 285 s
   * - ``uoq_compact``, M2
     - 23 of 30 (76.7%)
     - 20 of 20
     - 1, 6, 15, 17, 20, 22, 23
     - 276 s
   * - ``uoq_900``, M2
     - 23 of 30 (76.7%)
     - 20 of 20
     - 1, 6, 15, 17, 20, 22, 23
     - 269 s

Sign-off proves row 19 equal and replaces it in every run, as in S11 and
R7, and draws no other replacement, so the draw is the same 30 mutants.
Each mutant is caught by the same run in M1 and M2 for the 800 MHz
configurations; the grade's bench runs at its own period, so five mutants
are caught first by the ``bodies`` run instead of ``workload``. The new
phase and check catch no further mutant, since the seven survivors change
no output (next section). The check's time grew by about a third, most of
it from the load of the machine; the bench itself grew by 1.6 s of CPU.

Lock bits proved (F6)
---------------------

The invariant of the lock bits and the step checks of rows 1, 15, 17 and
22 are in ``formal/`` (``make -f formal/formal.mk formal_lock``), and the
run record *Formal search on the surviving mutants*, Lock bits by
invariant, gives the model, the 18 clauses, the method and the bad inputs.
In short: P says that a replaying thread's window reads only locked
entries up to the next body end. P with 17 strengthening clauses holds from
reset (bounded search) and is preserved by every edge (one SAT check per
clause, all unsatisfiable), and one SAT check per row shows that a mutant
whose lock bits hold the original's, in a state of the invariant, changes
no output and no shared register at the next edge. Each of the four rows
is unsatisfiable, so the four are equal at the ports from reset.
``formal_lock_bad`` fails as it must on a lock set one edge late (P fails
from reset at depth 11, and its step is satisfiable) and on a window lock
bit held at 0 (the row step check is satisfiable).

The targets were run twice, on two machines, from the files of commit
537f997: the first run took 18.4 minutes on four cores, the bounded search
of the start stopping at its limit after 18 frames, and the second 15.7
minutes beside a layout build, its bounded search reaching 20 frames in
807 s with no clause violated; every step check was unsatisfiable in both,
and ``formal_lock_bad`` passed in both. The bench checks P at the ports in
every run (``replay_within_body``, Changes of the design's bench).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Row
     - Change
     - Sign-off in 1.6 (S11, R7)
     - Sign-off in 1.7 (M2, R8)
     - The project's proof or test
   * - 1
     - every lock bit set at every edge
     - survives, proof log empty
     - survives, no verdict at 1,800 s of CPU (M1)
     - proved equal, F6
   * - 6
     - bit 0 of ``wait_bound`` inverted in its test for 0
     - survives, proof log empty
     - survives, undecided at its conflict limit after 1,683 s (M1)
     - proved equal, F3 and F5
   * - 15
     - ``row_at_end[19]`` stuck at 1
     - survives, proof log empty
     - survives, no verdict at 1,800 s (M1)
     - proved equal, F6
   * - 17
     - ``window_lock`` of thread 0, bank 5, stuck at 1
     - survives, proof log empty
     - survives, no verdict at 1,800 s (M1)
     - proved equal, F6
   * - 19
     - (sign-off's draw)
     - proved equal by sign-off and replaced
     - proved equal by sign-off and replaced
     - none needed
   * - 20
     - carried count to slot 7 at rank 6
     - survives in S11 and R7; proved in some earlier runs (W9)
     - survives, no verdict at 1,800 s (M1)
     - proved equal, F5
   * - 22
     - reset and flush load 1 into the lock bit
     - survives, proof log empty
     - survives, no verdict at 1,800 s (M1)
     - proved equal, F6
   * - 23
     - step of the first branch of a group forced to 0
     - survives, proof log empty
     - survives, no verdict at 1,800 s (M1)
     - proved equal, F5

The seven rows change no output, so no bench can catch them, and E has no
survivor left to test: every mutant not proved equal (23 of 23) is caught.
Sign-off's figure stays 23 of 30 (76.7%) against the 26 needed, since its
own proofs decide none of the seven at any time tried. The mutant rows
therefore stay in ``signoff/pending`` for all three configurations as
'tool:' rows that name each proof and its run and sign-off's measured proof
times, and the block is not signed off.

Sign-off of the working tree (S12)
----------------------------------

A clean-checkout ``make signoff`` of e13e266, which held the bench's random
phase and ``replay_within_body`` but not yet the full-bundle rule, the
formal proof or the new pending rows, built the three layouts and signed
the standard outline: SIGNOFF FAIL on the record check alone, since
``runs/signoff.csv`` did not yet hold the new figure
``bench_smt_random_bound_waits``, the mutant row OPEN (23 of 30, the check
taking 1,078 s beside the layout builds' end), and 28 checks passed,
``bench`` and ``gatesim`` among them. The figure was then recorded for each
configuration (``signoff run signoff/NAME.toml --only bench --record``,
with its own ``--out``), adding only that line. The machine stopped before
the derivative's and the grade's sign-off ended, and its build and logs are
lost, so S12's figures are given only as read during the run. R8 repeats
the whole sign-off on the release commit.

Layouts unchanged
-----------------

The RTL, constraints and flow are release 1.6's (``git diff af9e57f`` on
``rtl/``, ``constraints/``, ``flow/`` and ``views/`` shows only the new
bad-input targets of ``flow/checks.mk``). On the machine of R8, release
1.6 was built from a clean checkout of af9e57f with ``make views``, which
left its ``views/`` unchanged, and the five files below of R8's build of
the release commit were compared with it by ``cmp``:

.. list-table::
   :header-rows: 1

   * - File
     - Against release 1.6
   * - ``synth/uoq.v``, 800 MHz netlist
     - byte for byte equal
   * - ``pnr/final.def``, standard outline
     - byte for byte equal
   * - ``compact/pnr/final.def``, compact derivative
     - byte for byte equal
   * - ``900/synth/uoq.v``, 900 MHz netlist
     - byte for byte equal
   * - ``900/pnr/final.def``, 900 MHz grade
     - byte for byte equal

An earlier ``make views`` in the working tree of this release, on the
machine of S12, also left ``views/`` unchanged.

Release sign-off (R8) and CI
----------------------------

R8 was run twice, each time from clean clones of the release commit
18a4971 with an empty ``HOME``. The first attempt ran ``make signoff``
beside a CI run, and its session ended before the release runs of the
derivative and the grade were made. The complete run, on a new machine with
15 cores and 47 GB, ran each step alone, one after the other: CI, then
``make signoff``, then the three release runs. Its figures are the ones
given below.

CI (``.ci/run``, which runs ``make test``) passed on a clean clone of the
release commit with ``HOME`` unset. It ran alone in 2,402 s (40.0 minutes).
In the first attempt, run beside ``make signoff``, it took 45.9 minutes.

``make signoff`` on a second clean clone, with ``build/`` empty, built the
three layouts and signed each in 3,368 s (56.1 minutes), exit status 0:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Mutants
   * - ``uoq``
     - SIGNOFF OPEN: 29 passed, record included; open: mutants
     - 23 of 30 (76.7%), row 19 proved equal and replaced; 455 s
   * - ``uoq_compact``
     - SIGNOFF OPEN: 29 passed, record included; open: mutants
     - 23 of 30 (76.7%), row 19 proved equal and replaced; 527 s
   * - ``uoq_900``
     - SIGNOFF OPEN: 30 passed, record included; open: mutants
     - 23 of 30 (76.7%), row 19 proved equal and replaced; 485 s

In each configuration the survivors are rows 1, 6, 15, 17, 20, 22 and 23
(``mutants/mutants.csv``). The first attempt had the same verdicts and
the same survivors, with mutant times of 595, 496 and 537 s. Each layout is
OPEN on the mutant row alone. That row is a 'tool:' row, which names the
project's proofs (F3, F5, F6) and sign-off's measured proof times (M1).
No figure moved, so ``runs/signoff.csv`` needed no renewal beyond the
random-phase figure that was recorded before S12.

The five layout files of *Layouts unchanged* came out byte for byte equal
(``cmp``) in three builds on this machine: R8's, the CI run's, and a
clean build of release 1.6 (af9e57f) whose ``make views`` left its
``views/`` unchanged.

The release runs were made on R8's build after ``make signoff``, one at a
time:

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``signoff run signoff/uoq.toml --release``
     - SIGNOFF FAIL: 29 passed; failed: mutants (23 of 30, 76.7%)
     - 774 s
   * - ``signoff run signoff/uoq_compact.toml --release``
     - SIGNOFF FAIL: 29 passed; failed: mutants (23 of 30, 76.7%)
     - 816 s
   * - ``signoff run signoff/uoq_900.toml --release``
     - SIGNOFF FAIL: 30 passed; failed: mutants (23 of 30, 76.7%)
     - 854 s

A release run allows no open item, so the mutant row, which is pending
in the other runs, fails here. Every other check passes, or is not
applicable for the same reasons as in ``make signoff``.

Not checked
-----------

* Sign-off's proofs were rerun only up to 1,800 s of CPU each (M1); a
  verdict at a longer limit is not excluded, but row 6's proof ends on its
  conflict limit before its time limit.
* The proofs of the project rest on one solver and on model cuts (README,
  Open items).
