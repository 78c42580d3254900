Release 1.2: programmable SMT wait bound
========================================

Summary
-------

Release 1.2 is commit 53d7c42. It makes the wait bound of the SMT thread
choice a register field, as a functional ECO on the routed layout of
release 1.1 (specification, Functional ECO). The block is not signed off,
since sign-off's mutant and wait bound goal items stay open (see Release
run).

Reason
------

The SMT run of the released testbench in run R2 (release 1.1) prints:

.. code-block:: text

   FIGURE smt_mixed_ops_per_cycle 6.333

With thread 0 replaying and thread 1 decoded at one op a cycle, the block
delivers 6.33 ops a cycle in all, where the requirements ask for 8 ops a
cycle streaming or replaying. The thread choice of release 1.1 forces a
thread that has ops but cannot fill a bundle after a fixed two cycles of
waiting (``waited == 2`` in the read control), so thread 1's bundles carry
about three ops and take a third of the read cycles. With a bound of N
cycles the case gives (9N + 1) / (N + 1) ops a cycle: 6.33 at N = 2 and 8.0
at N = 7. The bound trades the slower thread's latency for throughput, which
is the core's choice, so release 1.2 makes it the register field
``SMT_WAIT_BOUND`` that software sets (specification, Wait bound), reset to
2.

The change is made as a functional ECO on the routed database of release
1.1, which make rebuilds from the released RTL and scripts at their pinned
thread count. The new RTL and the edits of the released testbench are
patches in ``eco/``, which make applies to copies. The target of the release
is at least 7.9 ops a cycle in the mixed case at N = 7, with every target of
release 1.1 held on the ECO'd layout.

The plan (specification, Wait bound and Throughput; interface, Registers)
was written before the RTL changed and reviewed by one reviewer who had no
part in it. The nine findings, WB1 to WB9, are recorded with their covering
runs in the design review (section SMT wait bound). None changed the RTL:
they settled rules that the plan stated twice or not at all (the stall
edge, the edge at which a new bound acts, the fill after a lock, an access
that meets a core reset).

Change
------

``SMT_WAIT_BOUND`` is register 6, bits 2:0, reset 2, and 0 acts as 1. A
thread under SMT that cannot fill a bundle is chosen once it has waited
max(N, 1) choices. At the reset value the block behaves as release 1.1, and
at 7 it delivers 8 ops a cycle with one thread replaying beside one decoded
at one op a cycle. Each thread keeps a three-bit wait count, and the wait
state of release 1.1 (``waited``, 0 idle, 1 waiting, 2 due) is loaded from
the count after the edge, so the thread choice still reads the due condition
from a flop and its logic is that of release 1.1. The count's next value is
a kept net, so the stall stays the last select of the count flops, as of the
other held flops of the read control. The patch in ``eco/rtl.patch`` touches
``uoq_regs``, ``uoq_read_ctrl`` and ``uoq``.

A first form of the patch compared the count with the bound in the late
path of the choice, after ``served``. On the start it reached the wait
state's flops through six new gates and missed setup by 99 ps in the ECO
stage's estimate. The count and due state after a waiting cycle now come
from flops alone, and the late choice only selects them.

Testbench
---------

The released testbench learns the field through ``eco/tb.patch``. Its twelve
runs keep every check they make. Each edit and its reason:

.. list-table::
   :header-rows: 1

   * - File
     - Edit
     - Reason
   * - ``uoq_model.sv``
     - New field ``wait_bound``, set to 2 by ``reset()``
     - The register model must hold register 6, which resets to 2
   * - ``uoq_model.sv``
     - New function ``effective_wait_bound()``
     - A value of 0 acts as 1 in the thread choice
   * - ``uoq_model.sv``
     - ``register_word()`` returns the field at address 6, and
       ``write_register()`` keeps bits 2:0 of a write there
     - Address 6 read 0 before and now reads back bits 2:0 as written
   * - ``uoq_tb.sv``
     - ``test_registers()`` expects 2 at address 6 after reset and reads
       addresses 0 to 6 after each pattern write
     - The reset value and the write pattern of address 6 changed
   * - ``uoq_tb.sv``
     - The starvation check in ``take()`` uses the largest effective bound
       seen during a wait (``wait_limit()``) in place of the fixed 2, with
       the variables and handshake records it needs
     - The bound is now the value last written, and a write acts at an edge
       between its request and its acknowledge

The new bench ``eco/tb/uoq_wait_bound_tb.sv`` has twelve runs: the register
and its read-back, the mixed case at the reset value (6.333) and at 7
(``FIGURE smt_mixed_bound7_ops_per_cycle 8.000``), bounds 0, 2 and 7 with
an assertion in every cycle that no thread with ops waits more than
max(N, 1) choices and, beside a replaying thread, none is chosen before it
is due, writes in mid-traffic (raising and lowering, below a current wait),
writes during stalls, writes in the first cycle after each reset, each reset
alone, single-thread mode and random traffic. It was seen to fail on eleven
faulty copies of the RTL, among them the bound ignored, a wrong reset
value, stall cycles counted and the count not cleared at a restart during a
stall. Sign-off runs it for coverage and mutants but reads no figure from
it, so ``make wait_bound_figure`` holds its figure to the goal, and
``make wait_bound_figure_bad`` sees that check fail on RTL whose choice
ignores the register. All runs of both benches pass on the RTL (S7), and the
released ones on both netlists (gate simulation, S7).

ECO stage
---------

The stage (specification, Functional ECO) starts from the routed database
of release 1.1, rebuilt by make at 4 threads. ``flow/eco/netlist_patch.py``
compares its routed netlist with the synthesized patched RTL: 78 new gates,
9 new registers, and 7 changed register inputs (the four wait state bits of
``u_read_ctrl.state`` and bits 2:0 of the register port's read data).
``flow/eco/eco.tcl`` then applies it. It takes the new logic into the
routed database, sweeps what it leaves without loads, scans and stitches
the new flops, places the new cells with every other cell locked, reroutes
only the touched nets and repairs only what the patch touched. Its report
of S7:

.. code-block:: text

   eco: 45 cells and 46 nets on the paths from alloc_stall to 1274 kept ends
   eco: 2 nets of the kept paths give their new loads to a copy of their driver
   eco: 89 cells added, 22 cells left without loads removed
   scan insert: u_read_ctrl.wait_count\[0\]$_DFFE_PP_ after u_ring_ctrl.occupied\[10\]$_SDFF_PP0_, 0.8 um away
   scan insert: u_regs.wait_bound\[0\]$_SDFFE_PP0P_ after u_regs.parity_status\[10\]$_SDFF_PP0_, 1.1 um away
   eco: 104 cells added, 22 removed, 0 resized, 0 moved, 193 nets rerouted

The 104 cells are the 78 gates, the 9 flops, 2 copies of a kept net's
driver and 15 cells of the repair (12 hold delay cells and 3 buffers). The
repair could only size new cells and buffer touched nets, since every other
cell and net of the start was untouchable.

Three trials decided the stage's form. With the new loads joined directly
to the stall's tree, the stall's paths to the read gates lost up to 40 ps,
and a repair free to work anywhere then resized and moved cells on those
paths, and at a margin of 10 ps changed 1,220 cells and moved 305. The
kept paths are now untouchable, a new load on one of their nets goes to a
copy of that net's driver (a buffer there cost the wait state's path 40 ps),
and the repair touches only what the patch touched.

Runs
----

G5 was the first whole sign-off of the patched layout (``make signoff`` in
the working tree). Equivalence and the RTL check failed on five registers of
thread 0:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 376 s
           fail registers: 5 of 7152 registers' next states differ from the synthesised netlist:
           u_read_ctrl.state[0], u_read_ctrl.state[1], u_read_ctrl.wait_count[0], u_read_ctrl.wait_count[1],
           u_read_ctrl.wait_count[2]

The gate simulations of the bench passed, so the difference lay in a rare
condition. The comparison had reused a net of the start whose values over
4,096 even and lightly biased words equalled those of a net of the patched
logic, while the two differ when many registers are 0 at once, as with an
empty queue at an SMT mode change. With a quarter of the words keeping each
source nearly always 0 and a quarter nearly always 1, over 16,384 words, the
two nets differ, another net of the start is reused, and G6 (equiv, rtl and
frozen alone) passed. G5's views were still those of release 1.1, which the
rebuilt check reported; ``make views`` renewed them.

S7 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
655fa14 with an empty home folder and an empty build folder, in 13.5
minutes. It ended in SIGNOFF OPEN:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 140 s
           note: placement: frozen.except allows 22 changes
           note: clock_tree: frozen.except allows 9 changes
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  rtl          6 of 6 items passed, 240 s
   OPEN  mutants      1 of 2 items passed, 359 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN uoq (not signed off): 28 passed; open: mutants, goals; not applicable: antenna, levels, faults, record

The block's own checks all passed, among them the scan shift through all 17
chains (7,136 flops), the four-state reset check, the SRAM clock bench on the
RTL and the routed netlist, the wait bound figure (8.000), the SLVT share and
the SRAM activity.

G7 judged the start that S7 rebuilt with the configuration of release 1.1
at its commit (d090871), on the slack, placement and power checks alone. It
gives R2's figures exactly, so the ECO starts from the released layout:

.. code-block:: text

   figures: die_area_um2=19871 core_area_um2=18360 cell_area_um2=7295.4 power_mw=106.95 period_ns=1.25
            setup_slack_ns=0.040799 hold_slack_ns=0.004578

Frozen figures (S7, sign-off's [frozen] check against the start):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 104
   * - cells removed
     - 22
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 277
   * - ports, pins, pin order, outline
     - unchanged
   * - placement, clock tree
     - unchanged but for the 22 removed gates and the 9 new flops

The stage counts 193 nets whose wires it took out; sign-off counts 277 with
changed wires, among them neighbours that the router moved.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (S6, R2)
     - Release 1.2 (S7)
   * - setup at SS, worst path
     - +40.8 ps (``alloc_stall`` to a bundle gate)
     - +35.0 ps (``alloc_stall`` to a bundle gate)
   * - hold at FF, func and shift
     - +4.6 ps, +7.6 ps
     - +5.0 ps, +7.6 ps
   * - synthesized cells of the RTL
     - 41,763
     - 41,763 released, 42,081 patched (the equivalence reference)
   * - placed cells, instances without fill
     - 51,113, 54,321
     - 51,195, 54,403
   * - registers, scan chains
     - 7,127, 17
     - 7,136, 17 (chain 9 of 447 flops, chain 10 of 444)
   * - power on the workload
     - 107.0 mW
     - 107.0 mW
   * - mixed SMT case, at the reset value and at 7
     - 6.333 (fixed bound of 2)
     - 6.333, 8.000
   * - ``core_clk`` insertion at SS, skew, port skew, slew at TT
     - 301 ps, 19.8, 7.3, 26.2 ps
     - 301 ps, 19.7, 7.3, 26.2 ps
   * - static drop, SLVT share
     - 1.42%, 3.22%
     - 1.42%, 3.21%
   * - mutants caught
     - 24 of 30
     - 23 of 30

The stall's paths to the bundle and read gates are kept cell for cell. Setup
lost 5.8 ps on the stall's path to the bundle gates although its cells and
nets are those of the start: the copies of two of its nets' drivers load the
nets before them, and the ECO's reroute changed the wires of the nets it
touched. The power figures rest on the SRAM's stated power and its
typical-only view, so they are estimates.

Mutants
-------

The draw of release 1.2 has one new survivor, row 6: in ``uoq_regs`` the
test ``wait_bound == 3'd0`` becomes a test for 1, so a bound of 0 reaches
the thread choice as 0 instead of 1. The choice compares the bound only
with the count after a waiting cycle, which is at least 1, so every count
gives the same due state with 0 as with 1, and the register reads back the
raw field either way. The mutant therefore changes no output. This rests on
reasoning; sign-off's proof left it undecided and no tool proof was run. The
wait bound bench's runs with bounds 0 and 1 could not catch it. It is listed
as weakness W4 in the design review. Rows 1, 15, 17, 20, 22 and 23 are
release 1.1's survivors under the same numbers.

Also in this release
--------------------

The SRAM clock bench now runs on the synthesized and the routed netlist as
well as on the RTL (``make checks``, in ``make signoff`` and CI), with the
macros reached by their flat instance names. On a netlist with scan flops
the scan window shifts the reset synchronizer too, so a core reset asserted
during that window is judged from the first edge after ``scan_en`` falls;
the other rules are the same. Its verdicts on the RTL and the synthesized
netlist are equal, and on the routed netlist 32,513 read-data changes are
counted against 32,474, since the macros read other data during the shift.
The README and the record of release 1.0 name releases by their commits.

CI (``.ci/run`` on a clean clone of commit af4a4bf with an empty home
folder) rebuilds the layout of release 1.1, runs the ECO and judges the
patched layout, in 11.5 minutes.

Release run
-----------

Release 1.2 is commit 53d7c42. R3 is a clean clone of it with an empty home
folder and an empty build folder. ``make signoff`` rebuilt the layout of
release 1.1, ran the ECO and the hand-off views, and judged the patched
layout in 15.4 minutes, with the SRAM clock bench now also on the
synthesized netlist. Every figure equals S7's, and the record check passed
against ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN uoq (not signed off): 29 passed; open: mutants, goals; not applicable: antenna, levels, faults
   build/signoff/uoq/timing/func/SS/sta.tsv: worst setup 35.0 ps, without SRAM arcs 35.0 ps (alloc_stall -> u_bundle.g_slot[4].u_gate.u_cell/ENA)
   PASS bench figure smt_mixed_bound7_ops_per_cycle: 8.000, at least 7.9

``signoff run signoff/uoq.toml --release`` followed on that build in 12.2
minutes. A release allows nothing open, so it failed on the two pending
items alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 394 s
   ERROR goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL uoq (not signed off): 29 passed; failed: mutants, goals; not applicable: antenna, levels, faults

Not run or not met
------------------

* The mutant bar, 23 of 30 against 85%, stays open as a fault of the
  sign-off command (``signoff/pending``).
* Sign-off reads no figure of the wait bound bench, so its goal stays open in
  ``signoff/pending``, and ``make wait_bound_figure`` stands in.
* The first choice after a core reset (WB9) has no test of its own.
