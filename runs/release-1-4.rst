Release 1.4: the wait bound's reset value as a metal-only fix
=============================================================

Reason
------

The design's testbench measures the mixed SMT case, thread 0 replaying
beside thread 1 decoded at one op a cycle, at the reset value of
``SMT_WAIT_BOUND``. Runs S8 and R4 print:

.. code-block:: text

   FIGURE smt_mixed_ops_per_cycle 6.333
   FIGURE smt_mixed_bound7_ops_per_cycle 8.000

Software that never writes the register therefore gets 6.33 ops a cycle in
that case, against the requirement of 8 ops a cycle streaming or replaying,
and the README lists it as open. The reset value becomes 7. The slower
thread then waits up to 7 choices out of reset instead of 2, and software
that wants release 1.3's choice writes 2. The empty-queue latency of 4
cycles does not change, since a thread is counted as waiting only while the
other thread is chosen.

The change is a few gates on the data inputs of two of the bound's three
flops (bits 0 and 2 now reset to 1). Release 1.3 placed spare cells and
wrote the steps of a metal-only fix (specification, Metal-only fix), and
those steps have not been tried on a layout. The change is therefore made
in metal alone on release 1.3's routed database, with no base layer
changed.

Three findings of the same records are taken up too:

* The README had grown to about 490 lines of release narratives, where a
  short README that opens with the design, one picture and the targets is
  asked for. The narratives move to the run records.
* The design review's weakness table numbers mutant rows in release 1.0's
  draw, while the README and the pending row use release 1.3's, without
  saying so.
* The detector run of the design's testbench fails at every sixth extra
  seed on its own stimulus check (design review, W5), so the one-op loop
  case goes unjudged at those seeds.

Plan and review
---------------

The plan was written first: the specification's Wait bound (reset value 7,
the slower thread's latency of 4 + M cycles, 6 + M across its own lock,
what software writes for release 1.3's choice), the interface's register
table and resets, and the fix in the specification's Metal-only fix and Fix
of release 1.4. One reviewer with no part in it worked the cases of the
design review's section *Wait bound reset value in metal* through it and
ran the fix stage's mapping step on release 1.3's layout. Ten findings
(R14-1 to R14-10) changed the plan before the fix was recorded. The two
major ones: the plan's spare table was not what the stage builds, and the
stage's first mapping took clusters 15 and 36, which left 159 logic cells
more than 20 um from a complete cluster. The stage now takes as few clusters
as it can and keeps that reach.

Patches
-------

``eco/rtl.patch`` changes ``wait_bound <= 3'd2`` to ``3'd7`` in the reset
branch of ``uoq_regs`` and nothing else. ``eco/tb.patch`` edits the model
and three benches. No check of an existing run was weakened, and each edit
has its reason:

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 30

   * - File
     - Run or task
     - Edit
     - Reason
   * - ``uoq_model.sv``
     - all
     - A constant ``WAIT_BOUND_RESET`` of 7, which the model's reset loads
     - New reset value
   * - ``uoq_tb.sv``
     - all
     - The record of bound writes starts at 7, and a core reset returns it
       to 7
     - The per-cycle check of waits against max(N, 1) and the starvation
       check use N = 7 out of reset
   * - ``uoq_tb.sv``
     - latency probe
     - A probe is also recorded by mode and thread; its check of exactly 4
       cycles is unchanged
     - So the latency in SMT mode is reported
   * - ``uoq_tb.sv``
     - workload
     - After the switch to SMT, three ops of each thread in turn, with the
       other idle, must each reach allocation in exactly 4 cycles; register
       6 is read back; ``FIGURE smt_empty_latency_cycles``
     - The empty-queue latency at the reset value in SMT mode, measured
       before only in single-thread mode
   * - ``uoq_tb.sv``
     - smt
     - The phase at the reset value reads register 6 first and fails under
       7.9 ops a cycle
     - The goal that sign-off reads
   * - ``uoq_tb.sv``
     - smt
     - A phase at a written 2, with release 1.3's stimulus, prints
       ``FIGURE smt_mixed_bound2_ops_per_cycle`` and fails outside
       6.333 +/- 0.01
     - Keeps release 1.3's figure under a name of its own
   * - ``uoq_tb.sv``
     - registers
     - The reset read-back of address 6 expects 7
     - New reset value
   * - ``uoq_tb.sv``
     - core_reset
     - The write before the reset, and the writes during and just after it
       (rounds 0 and 4), use 2 instead of 7; the read-back after the reset
       expects 7
     - A written value equal to the reset value would not show the reset
       acting
   * - ``uoq_tb.sv``
     - core_reset
     - A phase writes 2, resets the core, reads back 7, then runs the mixed
       case with no write: thread 1 waits exactly 7 choices, at 8.0 ops a
       cycle
     - The choice out of reset follows 7 until software writes the field
   * - ``uoq_tb.sv``
     - detector
     - One cycle before the one-op loop's front end is enabled
     - W5: the front end took the new group size a cycle late at one seed
       in six. The check is unchanged
   * - ``uoq_wait_bound_tb.sv``
     - all
     - The bound record, the register image and the starting bound use 7
     - New reset value
   * - ``uoq_wait_bound_tb.sv``
     - bound2
     - The reset read-back expects 7; a mixed phase at the reset value
       (waits of exactly 7, 8.0 ops a cycle); 2 is written before the
       traffic instead of taken from reset
     - The run took 2 from reset
   * - ``uoq_wait_bound_tb.sv``
     - core_reset
     - The bound before the mid-traffic reset is 2 (was 7) and is measured
       at 7 after it (was 2); values written during the reset are 2 to 6
       (were 3 to 7) and after it 6, 5, 0, 4, 3, 2, 1, 0 (were 7, 6, 0, 4,
       3, 2, 1, 0)
     - Every written value differs from the reset value
   * - ``uoq_reg_port_tb.sv``
     - unit bench
     - Models register 6 (reset 7) and checks the effective bound output
       every cycle; the loop over reserved addresses starts at 7
     - It expected address 6 to read 0 and had failed since release 1.2,
       unseen, since neither make nor sign-off ran it (W7). The checks of
       the fix now run it

On the patched RTL, the twelve runs of the design's bench and the twelve of
the wait bound bench pass in the simulator and in sign-off's Verilator runs
(2.81 s for the twelve, the longest 0.60 s), with 99.8% of lines and 99.3%
of branches covered, and 96 more runs of the design's bench (seeds 101 to
108) and 66 of the wait bound bench pass. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (S8)
     - Release 1.4 bench
   * - ``smt_mixed_ops_per_cycle`` (at the reset value)
     - 6.333
     - 8.000
   * - ``smt_mixed_bound7_ops_per_cycle``
     - 8.000
     - 8.000
   * - ``smt_mixed_bound2_ops_per_cycle``
     - not measured
     - 6.333
   * - ``empty_latency_cycles``, ``smt_empty_latency_cycles``
     - 4, not measured
     - 4, 4
   * - ``stream_ops_per_cycle``, ``replay_ops_per_cycle``
     - 8.000, 8.000
     - 8.000, 8.000

The other bounds written in the smt run give 5.000 (0 and 1), 7.000 (3),
7.400 (4), 7.667 (5) and 7.857 (6), as the specification's table.

The detector run at seeds 1 to 64:

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Pass
     - Fail, first message
   * - release 1.3's bench, release 1.3's RTL
     - 53
     - 11 (seeds 1, 7, 13 and every sixth to 61): "the loop's ops did not
       transfer in groups of 8, 7 and 8"
   * - release 1.3's bench, patched RTL
     - 0
     - 64: "thread T with ops waited 3 choices ..., wait bound 2", the old
       bench's bound against the new reset value
   * - release 1.4's bench, patched RTL
     - 64
     - 0; at seed 13 the groups are now 8, 7 and 8

On release 1.3's RTL the new bench fails 8 of its 12 runs, among them smt
("read of address 6 returned 00000002, expected 00000007"; "mixed case at
the reset value of the wait bound delivered 6.333 ops a cycle, under 7.9"),
registers and core_reset, and the wait bound bench fails its registers,
bound2, core_reset and raise runs. On RTL that makes a lone thread wait a
cycle in SMT mode (``tests/cases/smt_lone_thread_waits.patch``, ``make
smt_latency_bad``) the workload run fails with "op of thread 1 transferred
at edge 1918 into an empty queue is not in the bundle in cycle 1922". With
the new bench, sign-off's mutant check on the patched RTL catches 23 of 30
(76.7%) over all modules and 20 of 20 in control logic, with the same seven
survivors as release 1.3 (rows 1, 6, 15, 17, 20, 22 and 23).

Fix stage
---------

``make metal_fix`` rebuilds release 1.3's routed layout from ``rtl/`` and the
layout scripts, synthesizes the patched RTL and applies the fix
(specification, Metal-only fix). Its mapping report (run G10, the same in
run S9):

.. code-block:: text

   changed inputs 2
   spares used 2 in clusters 36
   farthest logic cell from a complete cluster after the fix 17.9 um (limit 20)
   u_regs.wait_bound[0]$_SDFFE_PP0P_/D (was _26274_), 28.1 um of pin distance
     spare spare_36_ao22_0 AO22x1_ASAP7_75t_R cluster 36 at 87.99 56.03, 7.4 um from the register
     connect spare_36_ao22_0/A1 to _05558_
     connect spare_36_ao22_0/A2 to spare_36_high
     connect spare_36_ao22_0/B1 to _26274_
     connect spare_36_ao22_0/B2 to spare_36_high
   u_regs.wait_bound[2]$_SDFFE_PP0P_/D (was _26280_), 41.5 um of pin distance
     spare spare_36_xnor2_0 XNOR2x2_ASAP7_75t_R cluster 36 at 88.10 55.48, 7.3 um from the register
     connect spare_36_xnor2_0/A to net563
     connect spare_36_xnor2_0/B to _26280_

``_05558_`` is the output of the core reset synchronizer's third stage
(high in reset) and ``net563`` its inverse. The synthesized patch itself
held six gates (two ``AND2x2``, an ``AND4x1``, an ``INVx1`` and two
``AO221x1``), since synthesis rebuilds the write enable without the reset;
the mapping reuses the old inputs and needs one spare a bit. The routing,
the splice and the check of the database:

.. code-block:: text

   spares used 2
   cells added 0
   cells removed 0
   cells resized 0
   cells moved 0
   nets rerouted 8
   router violations 0
   def_splice: 6 nets replaced, 2 added, 0 vias added
   def_splice: wiring changed on M1 M2 M3 M4, vias VIA12 VIA23 VIA34
   wiring faults 0
   supply faults 0
   def_splice: build/fix/pnr/final.def and build/fix/pnr/fix_spliced.def are equal, 55494 nets

The rerouted nets are the two old inputs, the two new outputs, the two
reset nets that gain a load (``_05558_``, 9 pins, and ``net563``) and
cluster 36's two tie nets. The masks that changed are M1 (via landings
only, no M1 wire), V1, M2, V2, M3, V3 and M4. In the scratch copy every
other net, 54,616 of them with 1.49 million shapes, was held as special
wiring, and the touched nets were routed in 3.5 s with no violation. The
whole stage takes under a minute after the start layout.

Before the fix was made on the released database, a first version built its
database from the spliced DEF. That database timed 4.8 ps worse at SS in
the flow's own timing, 1.4 ps worse in hold, and wrote an abstract with the
supply pins first, so not byte for byte release 1.3's. The same happened
with the unchanged DEF of release 1.3 read back, so it came from the DEF
round trip and not from the fix. The stage now applies the connections to
the released database and encodes the touched nets' wiring there from the
spliced DEF, and checks that the database's DEF equals the spliced one.

Sign-off
--------

Run S9 built release 1.3's layout from a clean checkout of 77ff9fd with an
empty home folder, applied the fix, and signed off both layouts with
``--record`` in 40 minutes (``make signoff PNR_THREADS=4``). Release 1.3's
configuration ended as in S8. The fix's configuration:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       12 of 12 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  goals        7 of 7 items passed
   SIGNOFF OPEN uoq_fix (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

The frozen check passed on ports, pins, pin order, outline, clock tree and
base layers, and on V4, M5, V5, M6, V6 and M7 with no change. The mutant
check drew the same rows as release 1.3's and left the same seven
survivors; the pending row was tried again and stays, since sign-off's own
proof still ends undecided on rows 6, 20 and 23. The project's own checks
passed on both layouts: scan shift through all 17 chains (445 or 446 flops
a core chain, the two changed flops in their places), the four-state reset
simulation, the SRAM clock benches, the SLVT share, the floorplan, the GDS
layers, the abstract, and the spare check with the spares used:

.. code-block:: text

   PASS spare clusters: 58 complete of 59, 1 in use by the fix, each 16 spare cells and a tie-low and a tie-high cell on its own tie nets
   PASS spare used spare_36_ao22_0: AO22x1_ASAP7_75t_R of cluster 36, 1 loads, for u_regs.wait_bound[0]$_SDFFE_PP0P_/D
   PASS spare used spare_36_xnor2_0: XNOR2x2_ASAP7_75t_R of cluster 36, 1 loads, for u_regs.wait_bound[2]$_SDFFE_PP0P_/D
   PASS spare reach: 52033 logic cells, at most 18.0 um from a complete cluster (input8244)
   PASS spare reach u_regs: 212 cells, at most 14.8 um from a complete cluster

The register block's reach grew from 13.6 to 14.8 um with cluster 36 in
use, and the block's worst stays 18.0 um. The fix's own estimate (17.9 um)
measures from component boxes in the DEF and differs in the last digit.

Release run
-----------

Run R5 checked out the release commit 0506569 into a clean folder and ran
``make signoff PNR_THREADS=4`` with an empty home folder in 32 minutes:
SIGNOFF OPEN for release 1.3's layout (29 pass, the record among them) and
for the fixed layout (30 pass), only the mutant row open, and every own
check passing on both. ``signoff run signoff/uoq_fix.toml --release`` on
that build (14 minutes):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  frozen       12 of 12 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL uoq_fix (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

The release bar fails on the mutants alone, at 76.7% (23 of 30) by the
design's bench, 20 of 20 in control logic, as in releases 1.0 to 1.3. CI
(``.ci/run``, which calls ``make test``) passed on a clean clone of
0506569 with an empty home folder in 15.2 minutes, with the fix stage, the
fix's sign-off checks (lock, design, bench, coverage, mutants, placement,
frozen, power and goals) and its own checks and bad inputs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (S8)
     - Release 1.4 (S9)
   * - Setup slack at SS, functional
     - +48.1 ps
     - +48.1 ps
   * - Hold slack at FF, functional and shift
     - +9.7 ps
     - +9.6 ps
   * - Port skew, clock skew
     - 13.0 ps, 23.3 ps
     - 13.0 ps, 23.3 ps
   * - ``smt_mixed_ops_per_cycle`` at the reset value
     - 6.333
     - 8.000
   * - ``smt_mixed_bound7_ops_per_cycle``, ``smt_mixed_bound2_ops_per_cycle``
     - 8.000, not measured
     - 8.000, 6.333
   * - Empty-queue latency, single-thread and SMT
     - 4, not measured
     - 4, 4
   * - Power on the workload
     - 106.9 mW
     - 104.7 mW (the workload run gained the SMT latency phase, so its
       activity differs)
   * - Leakage, static drop
     - 3.132 mW, 1.15%
     - 3.132 mW, 1.13%
   * - Placed cells, cell area
     - 53,119, 7,477 um2
     - 53,119, 7,477 um2
   * - Cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 0, 0, 0, 0; 8
   * - Complete spare clusters, farthest logic cell
     - 59, 18.0 um
     - 58, 18.0 um
   * - Mutants caught by the design's bench, control logic
     - 23 of 30, 20 of 20
     - 23 of 30, 20 of 20
   * - Abstract
     - release 1.2's byte for byte
     - release 1.3's byte for byte
   * - Timing models
     - written in S8
     - within 0.3 ps of release 1.3's at every arc


Not checked
-----------

* The fix's XNOR gives the OR of the reset and the old input only because
  the old input is low whenever the reset is high. Sign-off's equivalence
  check proves the fixed netlist equal to the resynthesized patched RTL
  for every register state, and the design's bench and the netlist
  simulations exercise it, but no separate argument was written for it.
* The mapping tries one gate, or one gate with an inverter, per changed
  input, and cannot yet take a cluster's spare flop for a new register. A
  patch that needs more stops the stage (``make metal_fix_bad`` shows it on
  a three-bit parity).
* The touched nets are rerouted whole. A fix that adds a load to a long net
  whose wiring reaches M5 or above cannot use that net, and takes another
  net with the same function or stops.
* The flow's own timing of a database read back from DEF differs from the
  route stage's by 4.8 ps at SS (see Fix stage). Sign-off reads the DEF,
  and the fixed database is built from the released one, so neither the
  sign-off figures nor the views depend on it, but the cause inside the
  DEF round trip was not traced.
* The waiting thread's latency at the reset value (11 cycles, 13 across its
  own lock) is stated from the choice rules and reached by the bench's
  mixed phases, which check waits of exactly 7 choices, not measured as a
  figure of its own.
