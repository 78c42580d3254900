Release 1.3: spare cells in a base-layer revision
=================================================

Summary
-------

Release 1.3 is commit b00e474, a base-layer revision that places 59
clusters of spare cells, so that a later fix of a few gates can be made in
metal alone, and implements the block again from synthesis (specification,
Spare cells). The abstract is byte for byte that of release 1.2, so
integration is unaffected, and the timing models are renewed (integration
notes, Changes in release 1.3). The block is not signed off, since the
mutant check stays open (see Mutants).

Reason
------

Release 1.2 was a functional ECO on the routed layout of release 1.1. Its
ECO stage report (run S7) shows what such a fix costs:

.. code-block:: text

   cells added 104 (78 gates, 9 flops, 2 driver copies, 12 hold delay cells, 3 buffers)
   cells removed 22, resized 0, moved 0, nets rerouted 277

Every added or removed cell changes the base layers, so once they are fixed
any later fix of that kind needs every mask again. The layout holds no
spare cells for a fix in metal alone. Release 1.3 is a base-layer revision
that adds them.

Four more findings come from the same release's records:

* The RTL that the block is built from could not be read in ``rtl/``,
  because release 1.2's change was a patch applied to copies, and so were
  the edits of the testbench. A base-layer revision is implemented from the
  RTL, so ``rtl/`` and ``tb/`` now hold the change.
* The pending row on the goal ``bench_smt_mixed_bound7_ops_per_cycle``
  blamed the sign-off command. Sign-off reads figures from the design's own
  bench, with at most twelve runs, and takes an extra bench for coverage and
  mutants only. The design's bench can print the figure from one of its
  runs, so the row's reason was not a fault of the command.
* The mutant row of release 1.2 rested on row 6 changing no output, shown by
  reasoning without a tool proof. Without row 6 the rows proved equal leave
  23 of 28 caught (82.1%), under the 85% needed. The release run's own
  mutant figure, by the design's bench alone, was 76.7% (23 of 30, run R3)
  and was not in the record.
* Finding WB9 of the design review (which thread is chosen first after a
  core reset) had no test.

The targets are release 1.2's, held on the new layout, with the spare cells
at 1 to 2% of the placed cells and every placed logic cell within 20 um of a
complete cluster of them.

RTL and testbench
-----------------

``rtl/`` now holds release 1.2's patched RTL and ``tb/`` its patched
testbench, with no other change to the RTL. Equality was checked by
applying release 1.2's two patches (``eco/rtl.patch``, ``eco/tb.patch``
at 53d7c42) to that commit's ``rtl/`` and ``tb/`` in a scratch folder and
comparing the result with the new ``rtl/``: ``diff -r`` found no
difference, and the sha256 sums of the 16 RTL files agree. The patches left
``eco/``, the wait bound bench moved to ``tb/``, and ``design.json`` names
the files in ``rtl/`` and ``tb/``. The ECO stage stays, for patches in
``eco/`` on the release's own routed layout or on one named by
``ECO_START_DIR``. Release 1.2 still builds from 53d7c42, whose
``make signoff`` rebuilds the start and applies its patches.

The design's bench now carries the wait bound within its twelve runs. The
edits of the existing runs and the new checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Edit or new check
     - Reason
   * - all
     - New check at every edge without a stall: no thread with ops waits
       more than M = max(N, 1) choices, with N taken from the writes that
       the bench has made (either value between a write's request and its
       acknowledge, 2 after a core reset). Stall edges neither count nor
       restart a wait. In single-thread mode thread 0 never waits.
     - The wait bound, at N = 0, 2 and 7 among others
   * - all
     - New check beside a replaying thread: a thread that cannot fill is
       chosen only once it is due.
     - Catches a bound that is off by one on the low side
   * - all
     - The starvation check keeps its rule, and its limit comes from the
       same record of writes.
     - A write made with the model check off had left the larger bound in
       force until the next write. The check is no weaker.
   * - smt
     - The mixed case at the reset value goes through shared start and
       measure tasks, runs longer, and thread 1 gets 6,000 ops (2,000
       before). It still prints ``smt_mixed_ops_per_cycle 6.333``.
     - Room for the phases after it, with the same stimulus and figure
   * - smt
     - New phase: the bound is written in mid-traffic (7, 0, 1, 3 to 6,
       then 2). In each window thread 1 waits exactly M choices a bundle
       and the rate is (9M + 1) / (M + 1). At 7 the run prints
       ``FIGURE smt_mixed_bound7_ops_per_cycle 8.000`` and fails below 7.9.
     - The release 1.2 goal, read by sign-off
   * - stalls
     - New phase: the mixed case with random stalls and 16 bound writes,
       every fourth inside a forced stall.
     - Writes and waits across stalls (WB1)
   * - redirects
     - New phase: the mixed case at N = 0 and 7 with the waiting thread
       flushed six times.
     - A flush restarts the wait
   * - core_reset
     - New: a write of 7 in mid-traffic and then a core reset, after which
       the bound reads 2. Eight writes raised during the reset or up to 4
       cycles after it, each acknowledged once, read back and measured.
     - Writes in the first cycles after a core reset (WB4)
   * - core_reset
     - New: the first two bundles when both threads can fill and neither
       is due, after a core reset (thread 1 first), after a flush and
       after a mode change (the record kept).
     - WB9
   * - cfg_reset
     - New: six writes, each in the first cfg cycle after a port reset,
       read back and measured, and a port reset in the middle of a
       measurement at N = 7 and 0, which leaves bound and waits alone.
     - Writes after a port reset (WB5)

The released figures print as before (stream 8.0, replay 8.0, latency 4,
mixed 6.333), and the smt run also gives 5.000 at a bound of 0 or 1, 7.000,
7.400, 7.667 and 7.857 at 3 to 6, and 8.000 at 7. The twelve runs take
3.25 s (1.63 s before). Coverage is 99.8% of lines and 99.3% of branches by
the design's bench alone. Six faulty copies of the RTL were run: the bound
ignored, due one choice late, due one choice early, 0 acting as 7, a write
lost in the first cycle after a core reset, and the wrong thread first after
a core reset. Each fails at least one run, and the bench of release 1.2
passed five of them. The wait bound bench stays as an extra bench.

Mutants
-------

The draw is that of release 1.2, with the same seven survivors, rows 1, 6,
15, 17, 20, 22 and 23, whose logic is listed as weaknesses W1 to W4 in the
design review (Listed weaknesses). The RTL was not changed for them.
Sign-off's own proof of rows 6, 20 and 23 ends undecided. Row 6 was searched
with the method of F2 (run F3 in *Formal search on the surviving mutants*):
its step model proves the mutant equal in every state, and the same model
finds a difference at depth 14 for the bad input. Rows 20 and 23 (19 and 22
of release 1.0's draw) were proved on release 1.0's RTL in F2. Their logic
in the loop detector has not changed since, but the design around it has, so
every loop copy of both was proved again on the RTL of release 1.3 (run F4):
all 18 copies are proved equal, two of them by interpolation where
reachability stayed undecided. With rows 6, 20 and 23 proved, the bench
catches 23 of the 27 rows that can change an output, 85.2%, in S8 and in the
release run R4, so the item stands in the pending list as a fault of the
sign-off command, with a reason that starts with ``tool:``, and every number
in it names its run.

Spare cells
-----------

A cluster holds 16 spare cells (two- and three-input NAND and NOR, AOI21,
OAI21, AOI22, OAI22, XNOR2, AO22, buffers and inverters of two strengths and
a scan flop) with a tie-low and a tie-high cell. The clusters lie on an
18 um lattice over the centre, on a 13 um lattice over the read control,
the register block, the ring control and the loop detector, and in the
channel strips and gaps, which are widened from 1.08 to 1.62 um to hold the
flop.
The spare flops are clocked and in the scan chains, so a fix that uses one
moves only its data input.

The plan (specification, Spare cells and Metal-only fix) was written before
the flow changed and reviewed by one reviewer (design review, section Spare
cells, SC1 to SC15). Its first form, a 16 um lattice with an 11 um lattice
over the whole boxes of the control units' registers, gave 105 clusters,
3.2% of the placed cells, and a first trial with the SRAM gates left free
put three of them in the widened strips. The plan was changed as the review
asked before the stage was written. The placement stage's report of run
G9:

.. code-block:: text

   spare cells: 59 clusters (32 lattice, 18 dense, 9 coverage), 944 spare cells
   dense box u_read_ctrl.                      107.103   51.188 to  131.998   72.830
   dense box u_regs. u_reg_port.                21.086   54.202 to   80.376   61.584
   dense box u_ring_ctrl.                       88.337   55.752 to  133.412   67.381
   dense box u_lsd.                             27.427   31.355 to   66.727  101.978
   farthest row site 18.5 um from a cluster, at 10.638 109.215 um

The spare-cell check on the routed layout of G9:

.. code-block:: text

   PASS spare clusters: 59 complete of 59, each 16 spare cells and a tie-low and a tie-high cell on its own tie nets
   PASS spare share: 944 of 53119 placed logic cells, 1.78 % (1 to 2 %)
   PASS spare reach: 52033 logic cells, at most 18.0 um from a complete cluster (input8244)
   PASS spare reach u_read_ctrl: 1079 cells, at most 14.8 um from a complete cluster
   PASS spare reach u_regs: 217 cells, at most 13.6 um from a complete cluster
   PASS spare reach u_ring_ctrl: 2561 cells, at most 14.6 um from a complete cluster
   PASS spare reach u_lsd: 9159 cells, at most 14.3 um from a complete cluster
   PASS spare reach u_entry_state: 7297 cells, at most 17.9 um from a complete cluster
   PASS spare reach ports: 3657 cells, at most 18.0 um from a complete cluster

Its bad input, the placed layout without the 12 clusters within 18 um of a
read control register and with one cluster's XNOR2 taken out, fails:

.. code-block:: text

   FAIL spare cluster 0: no spare_0_xnor2_0
   FAIL spare reach u_read_ctrl: 1017 cells, at most 31.3 um from a complete cluster, 747 over 20 um

The spare cells added no overflow, left the routed block free of router
faults, and took the spare flops into the chains (445 or 446 flops a core
chain, 7,195 scan flops in all). Nothing in the flow touched them: the
gates and ties stay dont_touch and firm from placement to the routed DEF.

Runs
----

G8 ran the RTL of release 1.3 through the flow of release 1.2, without
spare cells, to give the new layout a reference: +45.7 ps of setup at SS
and +11.1 ps of hold at FF in the flow's own timing after routing, 1,134 hold
cells and 54,325 instances. G9 is the same with the spare cells and the
wider strips: +44.6 ps and +10.5 ps in the flow's own timing, 1,236 hold
cells, routed with no router fault. Sign-off's layout checks on G9 (20
checks, with ``--only``) all passed, at +48.1 ps of setup and +9.7 ps of
hold. ``make views`` on G9 renewed the three timing models, and the
abstract came out byte for byte equal to release 1.2's (``cmp`` against
53d7c42's ``views/uoq.lef``).

S8 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of the
commit that holds the flow, the bench and the pending list, with an empty
home, at 4 threads. It took 18.3 minutes, beside the formal run F4. Its
summary:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  slack        36 of 36 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  gatesim      24 of 24 items passed, 433 s
   PASS  power        4 of 4 items passed, 476 s
   OPEN  mutants      1 of 2 items passed, 523 s
   PASS  clocks       16 of 16 items passed, 946 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN uoq (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The block's own checks that ``make signoff`` runs after the command all
passed: floorplan, GDS layers, abstract, scan shift through the 17 chains
(7,195 flops), four-state reset, SLVT share, spare cells, the SRAM clock
bench on the RTL, the synthesized and the routed netlist, setup without
SRAM arcs, and the SRAM clock edges in the workload's activity. The goals
check read ``bench_smt_mixed_bound7_ops_per_cycle`` as 8 from the design's
bench, against at least 7.9. The mutant check gave 23 of 30 over all
modules and 20 of 20 in control logic, with the note "all: 76.7% by the
design's own bench alone, which is what binds at a release".

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R3)
     - Release 1.3 (S8)
   * - Setup at SS
     - +35.0 ps, stall to a bundle gate
     - +48.1 ps, stall to the read gate of bank 2, no SRAM arc
   * - Hold at FF, functional and shift
     - +5.0 ps, +7.6 ps
     - +9.7 ps, +9.7 ps, a scan link into a spare flop
   * - Cell area
     - 7,305 um2
     - 7,477 um2 (spare and tie cells 127 um2)
   * - Placed cells without taps, instances
     - 51,195, 54,403
     - 53,119, 56,327
   * - Hold cells inserted by repair
     - 733
     - 1,236
   * - Leakage at TT
     - 3.132 mW
     - 3.132 mW (spares 0.1 uW)
   * - Power on the workload
     - 107.0 mW
     - 106.9 mW (spares 0.06 mW)
   * - Static drop
     - 1.42%
     - 1.15%
   * - Clock skew, at the port registers
     - 19.7 ps, 7.3 ps
     - 23.3 ps, 13.0 ps
   * - Mixed SMT case at a bound of 7
     - 8.000, own check only
     - 8.000, read by sign-off
   * - Mutants, design's bench alone
     - 23 of 30 (76.7%)
     - 23 of 30 (76.7%)

Against G8, the spares cost about 1 ps of setup and of hold in the flow's
own timing, about 100 hold cells (the scan links into the spare flops among
them), 127 um2 of cell area and no measurable leakage. The new layout is
better than release 1.2's in setup and hold, because the ECO of release 1.2
had given two of the stall's nets copies of their drivers.

Of the 106.9 mW on the workload in S8, the SRAMs take 89.0 mW, 24 mW of it
the 1.0 mW a macro that the limits add, and the spare cells 0.06 mW, nearly
all of it the spare flops' clock pins. These figures are estimates resting
on the SRAM's stated power.

R4 is the release run, on a clean clone of the release commit b00e474 with
an empty home. ``make signoff`` gave SIGNOFF OPEN with 29 checks passing,
the record among them, so every recorded figure equals S8's, and all the
block's own checks passed (18.3 minutes). ``signoff run signoff/uoq.toml
--release`` on that build then gave:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 422 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL uoq (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The release run counts the design's bench alone, and its mutant figure is
76.7% (23 of 30 over all modules, 20 of 20 in control logic), the same as
S8's. Nothing else failed (14.2 minutes).

Not checked
-----------

* No metal-only fix was made on a copy of the layout, so the steps of the
  specification's Metal-only fix are untried (review finding SC11).
* The spare-cell check knows complete clusters only. A fix must give it the
  list of spares that it used, which it cannot take yet.
* The ``detector`` run fails at every sixth seed tried beyond its own, also
  with the bench of release 1.2, on the bench's check of its own stimulus:
  at seed 13 its front end offers groups of 8, 8 and 7 where the case wants
  8, 7 and 8, and the design transfers them as offered (design review, W5).
  Only the released seed runs in sign-off, and the bench was not changed
  for it in this release.
* Rows 1, 15, 17 and 22 of the mutant draw show no difference within 19 to
  28 cycles of reset and stay undecided, as in F1.
* Power, drop and timing through the SRAMs rest on the SRAM's typical-only
  view and stated power, and are estimates.

CI (``.ci/run``, which calls ``make test``) passed on a clean clone of the
record commit 715f10c with an empty home in 8.5 minutes. It synthesizes,
lays out to detailed routing with the spare cells, runs sign-off's lock,
design, bench, coverage, mutant, placement, power and goal checks, the
early sign-off of the placed DEF, equivalence of the placed netlist, the
floorplan and abstract checks and the block's own checks, the spare-cell
check among them, each also on its bad input.
