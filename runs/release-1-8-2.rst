Release 1.8.2: latency bound of the waiting SMT thread
======================================================

Reason
------

The Azogues-UOQ interface, section Latency and throughput, states: "At a
bound of M the waiting thread's op reaches allocation within 4 + M cycles of
its transfer, stall cycles not counted (11 at the reset value), and its ops
that are not yet chosen at its lock edge, those of the locking group
included, within 6 + M." The specification, section Wait bound, derives it:
an op of a thread that waits "is chosen after at most M waiting cycles, so
allocation can take it at edge c + 4 + M at the latest". The README's Open
items and the integration notes, section Changes in release 1.4, give the
same bound as 11 cycles out of reset.

The derivation counts the choices of the thread, but a choice takes the run
of ready entries from the thread's read pointer, at most eight
(specification, Rows and crossbar). An op with eight or more older ops of
its thread not yet chosen when it can first be chosen therefore goes only
with a later choice of its thread. In the following case each choice from
the one that loads the bundle at c + 5 was checked against the thread-choice
rules (specification, Thread choice); the case was not run in simulation
for this release.

SMT mode, ``SMT_WAIT_BOUND`` = 1, so M = 1. Thread 0 is locked and replays
a body of 18 ops, so it can fill every bundle. Thread 1 transfers one op,
in slot 0, at every ``core_clk`` edge, and op X at edge c. The bundle is
what ``alloc_slot`` shows after each edge.

* c - 6 to c + 1: ``alloc_stall`` high; the bundle holds a replayed bundle
  of thread 0.
* c + 2: stall low; thread 1, the two ops transferred at c - 10 and c - 9.
* c + 3: stall low; thread 0, replayed.
* c + 4: stall high; held.
* c + 5: stall low; thread 1, the eight ops transferred at c - 8 to c - 1.
* c + 6: stall low; thread 0, replayed.
* c + 7: stall low; thread 1, X and the four ops transferred at c + 1 to
  c + 4.
* c + 8: stall high; held.
* c + 9: stall low; allocation takes X.

No choice is made during the stall, but thread 1 goes on transferring, so
when choices resume it holds eight ops older than X. The choice that loads
the bundle at c + 5 takes those eight. At the next choice thread 1 holds X
and four younger ops, cannot fill a bundle and has not waited, so thread 0,
which can fill, is chosen; X goes with the choice after that. Not counting
stall cycles, allocation takes X 6 cycles after its transfer (edges c + 2,
c + 3, c + 5, c + 6, c + 7 and c + 9), against 4 + M = 5. A thread that is
decoded faster than its share of the bundles builds the same backlog
without a stall, and the 6 + M bound across the thread's lock has the same
gap.

The block follows the thread-choice rules of the interface and the
specification, and no requirement sets the waiting thread's latency, so
the documents change, not the block. Release 1.8.2 changes documents alone:
the interface and the specification state the two bounds for the ops that
they hold and what an op behind a longer backlog waits, and the README and
the integration notes refer to the interface. The RTL, the flow, the
constraints, the testbench, the three layouts and the committed views are
release 1.8's; no layout is built anew for it.

Sign-off of the release commit (R12)
------------------------------------

``make signoff`` ran on a clean clone of the release commit ca1cc0a with
``HOME`` unset, alone on 15 cores, in 3,678 s (61.3 minutes). It built the
three layouts and signed each off: ``uoq`` and ``uoq_compact`` SIGNOFF OPEN
with 28 checks passed and ``uoq_900`` SIGNOFF OPEN with 29, the mutant row
the only open item in each (23 of 30, 76.7%, the same seven survivors;
control logic 100%), the record check and every own check passing. Lock was
not applicable, since the clone has no lock folder beside it; the release
runs check it.

The figures read from each configuration's ``report.json`` equal R10's and
R11's: setup +28.4, +49.9 and +27.0 ps, hold at FF +6.3, +2.8 and +7.8 ps,
port skew 13.3, 17.5 and 18.9 ps, clock skew 25.7, 32.8 and 32.1 ps,
``core_clk`` mean arrival at SS 300.8, 279.2 and 279.4 ps, power 104.1,
104.1 and 113.6 mW, macro power 86.8, 86.8 and 93.7 mW, drop 0.97%, 0.95%
and 1.26%, and 51,510, 52,055 and 52,619 placed cells, in the standard
outline, the compact derivative and the 900 MHz grade. The figures of the
integration notes therefore hold for the release commit.

``signoff run --release`` then ran on the same commit, one configuration
at a time, in R12's build: SIGNOFF FAIL on the mutant row alone in each
(23 of 30, 76.7%, survivors 1, 6, 15, 17, 20, 22 and 23), every other
check passing, lock and record included: ``uoq`` in 1,021 s (29 passed),
``uoq_compact`` in 885 s (29 passed) and ``uoq_900`` in 1,037 s (30
passed). The mutant rows, pending as faults of the sign-off command, were
thus tried again with the same result.

What was not run: no simulation of the case in Reason and no new test, as
the release changes documents alone; the bounds that the interface and the
specification now state are derived from the thread-choice rules, and no
bench measures them (design review, Listed weaknesses, W14).

CI (``.ci/run``) ran alone on a clean clone of c1c83e5, the commit of these
records before this paragraph, with ``HOME`` unset, and passed in 2,812 s
(46.9 minutes).
