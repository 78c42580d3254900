Release 1.1: SRAM clock gating
==============================

Summary
-------

Release 1.1 is commit d090871. It gates the SRAM clocks, so that each bank's
write clock has an edge only in a cycle in which the bank writes, and its
read clock only in a cycle whose read stage X will use. The function, the
ports, the outline, the floorplan, the limits and the modes are those of
release 1.0. The released testbench is kept as it was. New tests go in new
files, among them a bench of the SRAM clocks.

Reason
------

The power report of run R1 (release 1.0) gives the block 150.4 mW on the
workload at 800 MHz, of which the 24 SRAM macros take 132.4 mW. Sign-off's
``power/instances.tsv`` gives each macro 4.31 mW of internal power, to which
the limits add 1.0 mW a macro. The macro's timing view charges 1.345 pJ on
each rising and falling edge of ``rclk`` and of ``wclk``, with no enable
condition, and both pins ran on the free ``core_clk`` with the read enable
tied high:

.. code-block:: text

   4 transitions a cycle x 1.345 pJ x 800 MHz = 4.30 mW a macro

In the workload's activity of R1 each macro's ``wen_in`` is high in 48.6% of
the cycles and ``alloc_stall`` in 7.8%, and slot 7 of the bundle is valid in
about 60%. More than half of the write clock edges and a share of the read
clock edges therefore do no useful access. The SRAM clocks were the block's
largest ungated clock load, while the requirements ask for clock gating.
Release 1.1 reopens the RTL for this reason alone, gates both clocks of each
bank (specification, SRAM clocking) and aims at 120 mW or less on the same
workload, an estimate like R1's figure. The plan was reviewed before the RTL
changed (design review, SRAM clock gating).

Change
------

Each bank has a write gate, enabled by its write enable, and a read gate,
enabled when stage X will take a lane from the bank and no stall holds it.
``ren_in`` carries the first of these, and ``wen_in`` stays the write
enable. The stall meets the early read enable at the gate and no longer
steers the read rows, so during a stall the macros are not clocked and
hold the words of their last read, and each bank's read-row register runs
on its read clock. The twelve runs of the released testbench pass on the
RTL and both netlists. A new bench (``tb/uoq_sram_clock_tb.sv``) judges
every edge of the 48 macro clock pins against the specification and fails
on RTL whose read gates ignore the stall.

The 16 gates are fixed beside their banks' clock pins before global
placement (from G4 on). The tree builder clocks each gate early by the
delay of the gate and the buffer behind it, so the macro pins stay within
the clock stage's 25 ps window around the registers' mean arrival (SS -8.7
to +11.3 ps, FF -6.2 to +7.5 ps in S6), and hold at the SRAM address and
enable pins was 28 ps or more in the clock stage's estimate, against 20.5
ps in R1. No delay cell sits at an SRAM input.

Runs
----

G1 placed the gated RTL with the flow of release 1.0. After the tree the
macro pins lay within the window, and the stall's path to the read gates
had +18.1 ps in the clock stage's estimate, as its path to the bundle
gates had in R1. The repaired global route kept two tracks of overflow on
two gcell edges above the south edge, between the read words of the banks
and the bundle:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:20 usage:21 congestion:1
           bbox = (68.4000, 17.1000) - (68.9700, 17.6700) on Layer -
   route: 2 tracks of global route overflow after repair

Three more rounds of incremental routing, and a whole new global route on
the repaired placement, each left the same two tracks. The placed cells
there filled 54% to 64% of a 6.6 um window against a target density of
0.60. G2 tightened the placer's routability target from 0.8 to 0.7, which
gave 10 tracks. G3 placed at a target density of 0.55, so that the
crossbar band spread into the free core. Its first global route had one
track of overflow and its repaired one none, and it routed with no
violation. The trials of more routing rounds were not kept in the flow.

The gates of G3 did not stay where they were put after global placement.
In S5, its clean-checkout repeat, the gates of the outer columns' banks
stood at the inner column's face, 17 um from their pins, and the read gates
up to 25 um further in, toward the stall:

.. code-block:: text

   sram gates: g_bank\[0\].u_bank.u_read_gate.u_cell     3 pins, at 10.616 91.308
   final layout: g_bank[0].u_bank.u_read_gate.u_cell at 47.142 83.430

The channel strips lie under the placement blockage of the outer columns,
so legalization moved the gates out of them, and timing repair then drew
the read gates, which end the stall's paths, toward the stall's buffers.
The strip also turned out to hold no gate at all, since its rows keep 1.03
um between two end caps of 0.11 um each. G4 fixes every gate on the free
site nearest its bank's clock pins before global placement, where the
placer can see them. The gates of the inner columns' banks sit at the
column's face beside their pins, and those of the outer columns' banks at
the inner column's face. The stall's path to the read gates had +18.5 ps
after the tree, as in G1, the first global route 4 tracks of overflow and
the repaired one none, and the layout routed with no violation. With the
gates fixed further from the stall, setup at SS came to +40.8 ps in S6,
against +53.3 ps with the gates drawn inward in S5 and +36.3 ps in R1.

Power and activity
------------------

The table is the output of ``make sram_activity`` on sign-off's activity
file of S6 (S5's is the same), one macro per bank (the three macros of a bank are equal). The
columns are the shares of cycles with an edge on ``wclk``, with ``wen_in``
high, with an edge on ``rclk``, and with ``ren_in`` high, which is when
stage X takes the bank's words. A read edge is missing from a used cycle
only during a stall, where the held words are used again.

.. code-block:: text

   macro                                        wclk   wen_in     rclk     used
   g_bank[0].u_bank.g_word[0].u_sram.u_macro   48.58%   48.58%   68.64%   74.33%
   g_bank[1].u_bank.g_word[0].u_sram.u_macro   48.49%   48.49%   69.06%   74.54%
   g_bank[2].u_bank.g_word[0].u_sram.u_macro   48.34%   48.34%   68.66%   74.21%
   g_bank[3].u_bank.g_word[0].u_sram.u_macro   48.15%   48.15%   68.64%   75.59%
   g_bank[4].u_bank.g_word[0].u_sram.u_macro   48.01%   48.01%   68.57%   75.54%
   g_bank[5].u_bank.g_word[0].u_sram.u_macro   47.89%   47.89%   68.42%   75.45%
   g_bank[6].u_bank.g_word[0].u_sram.u_macro   47.78%   47.77%   67.38%   73.10%
   g_bank[7].u_bank.g_word[0].u_sram.u_macro   47.54%   47.54%   67.54%   73.22%
   mean                                       48.10%   48.10%   68.36%   74.50%
   PASS sram activity: no macro clock edge without a write or a used read in 24 macros

The check fails on R1's activity file, where both clocks have an edge in
every cycle, and CI sees it fail on a written activity with the write clock
of one macro in every cycle. Its first form read the used reads from the
read gate's enable, whose high share is weighted by time because the
workload drives ``alloc_stall`` within the cycle, and it failed G3 by 0.1
point. It now reads ``ren_in``, which comes from flops alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - S6
   * - power on the workload
     - 150.4 mW
     - 107.0 mW
   * - SRAM macros, with 1.0 mW each from the limits
     - 132.4 mW
     - 89.0 mW
   * - SRAM internal power, all 24
     - 103.4 mW
     - 60.3 mW
   * - other cells (internal, switching, leakage)
     - 18.0 mW
     - 18.0 mW
   * - workload energy
     - 791.9 nJ
     - 563.3 nJ
   * - cycles with a write clock edge, a read clock edge
     - 100%, 100%
     - 48.1%, 68.4%

The figures rest on the macro's stated power and typical-only view, so
they are estimates. The 49 clock gates take 0.05 mW.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - S6
   * - setup at SS, worst path
     - +36.3 ps (``alloc_stall`` to a bundle gate)
     - +40.8 ps (``alloc_stall`` to a bundle gate), +41.8 ps to a read
       gate
   * - hold at FF, func and shift
     - +3.3 ps, +6.8 ps
     - +4.6 ps, +7.6 ps
   * - ``core_clk`` insertion at SS, TT, FF
     - 293, 212, 167 ps
     - 301, 218, 171 ps
   * - clock skew, port skew, clock slew at TT
     - 21.3, 10.1, 31.5 ps
     - 19.8, 7.3, 26.2 ps
   * - clock tree buffers
     - 397
     - 518
   * - hold cells by repair, delay cells in all, on SRAM input paths
     - 570, 1,310, 10
     - 733, 1,116, 0
   * - synthesized cells, placed cells, instances without fill
     - 42,397, 51,426, 54,634
     - 41,763, 51,113, 54,321
   * - static drop, worst rail
     - 1.42%
     - 1.42%
   * - SLVT share of all instances
     - 3.19%
     - 3.22%
   * - DRC, router violations
     - pass, 0
     - pass, 0

The worst setup paths remain the stall's, now to the bundle gates and the
read gates alike, whose clocks lead the registers by their gated branches.
Every target of release 1.0 stays met. The tree has about 120 more
buffers, for the 16 gated branches and the balancing of their gates, and
8 ps more insertion at SS.

Sign-off from a clean checkout (S5, S6)
---------------------------------------

S5 and S6 are ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with
an empty build folder, S5 of the layout of G3 and S6 of the layout of G4,
which is release 1.1. Each rebuilt the flow from synthesis to GDS and the
hand-off views, ran the whole sign-off, recorded its figures in
``runs/signoff.csv``, and ran the block's own checks, which all passed.
S5's figures equal those of G3 apart from the mutant count. S6 gave:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
           proved equivalent, 1 set aside)
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN uoq (not signed off): 27 passed; open: mutants;
   not applicable: lock, frozen, antenna, levels, faults, record

The same six mutants survive the bench as in release 1.0, renumbered 1,
15, 17, 20, 22 and 23, because the new read control adds one mutant at row
19, which sign-off proves equivalent. In S5 and S6 sign-off's analysis set
row 20 aside as a change that no output uses and drew another, which the bench
catches (25 of 30). In G3, and in the function checks run on the RTL alone,
the same analysis did not finish in its time and row 20 stayed a survivor
(24 of 30). Either count misses the bar of 85%, which stays open as a fault
of the sign-off command's proof. The lock check is not applicable in a
clone outside the project's folder, where the locked files cannot be
found, and was run in the project (LOCK PASS).

Release 1.1 (R2)
----------------

R2 is release 1.1, commit d090871, built and judged from a fresh clone in
the project's parent folder with an empty build folder. ``make signoff``
rebuilt the flow and the views and ran the whole sign-off and the block's
own checks, which all passed. ``signoff run signoff/uoq.toml --release``
followed on the same build.

.. code-block:: text

   make signoff:
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
           proved equivalent, 1 set aside)
   SIGNOFF OPEN uoq (not signed off): 29 passed; open: mutants;
   not applicable: frozen, antenna, levels, faults

   signoff run signoff/uoq.toml --release:
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others
           proved equivalent)
   SIGNOFF FAIL uoq (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, antenna, levels, faults

Every figure of R2 equals that of S6. The lock and record checks passed,
the release run failed on the mutant item alone, since a release allows
nothing open, and in that run sign-off's analysis of row 20 did not finish
in its time (24 of 30). The block is not signed off.

Not checked
-----------

The SRAM clock bench runs on the RTL alone, since it reaches the macros by
their RTL names. On the netlists the released testbench runs through
sign-off's gate-level simulation, and the activity check reads the
workload on the routed netlist. The activity check reads shares of whole
cycles, so an edge without a write in one cycle and a write without an
edge in another would cancel within its tolerance of 0.1 point; the bench
judges each edge on the RTL. Power, drop and the timing of paths through
the SRAMs rest on the SRAM's typical-only view and stated power, so they
are estimates.
