Hold cells by path class (H1 to H4)
===================================

The routed layout of run B6, which S3 rebuilt unchanged, holds 3,463 cells
inserted by hold repair (3,077 ``HB1xp67``, 316 ``HB2xp67``, four larger
delay cells and 66 buffers). Hold repair also turned 987 port buffers into
``HB1xp67`` or ``HB2xp67``. The 17 delay cells behind the ``scan_in`` ports
belong to the scan stitch and are not counted here.

``make hold_cells`` (``scripts/hold_cells.tcl``) reads the routed database
with the FF parasitics and the functional constraints, with ``scan_en`` free
as hold repair sees it. It takes the worst hold path through each delay cell
and classes the cell by where that path starts and ends. The clock
difference is the capture clock arrival less the launch clock arrival, each
taken midway between early and late. A port launches at the mean register
arrival, from which its input budget counts. The timed difference is what
the hold check sees: late capture, early launch, less the pessimism removed
on their common clock path. The slack without the cells subtracts the cell
delays of the path's delay cells from its slack and is an estimate.

Cells by class
--------------

Clock differences are in ps at FF, as min / mean / max over the endpoints.

.. list-table::
   :header-rows: 1

   * - Class
     - B6 cells
     - B6 area (um2)
     - B6 clock difference
     - B6 timed difference
     - H4 cells
     - H4 area (um2)
     - H4 clock difference
     - H4 timed difference
   * - Input ports, 0 ps minimum budget
     - 1,069
     - 67.4
     - -5.2 / 0.8 / 11.1
     - 15.9 / 22.5 / 33.3
     - 540
     - 36.6
     - -5.7 / 0.8 / 5.6
     - 15.9 / 23.0 / 28.1
   * - Port buffers changed into delay cells
     - 987
     - 64.2
     - (with the input ports)
     -
     - 723
     - 47.4
     - (with the input ports)
     -
   * - Scan shift, QN to SI
     - 2,334
     - 136.5
     - -9.2 / 1.1 / 12.8
     - 3.3 / 13.9 / 28.7
     - 20
     - 1.2
     - -0.4 / 1.5 / 5.8
     - 0.3 / 8.0 / 23.1
   * - SRAM read data to flops
     - 0
     - 0
     -
     -
     - 0
     - 0
     -
     -
   * - Flops to SRAM inputs
     - 58
     - 3.6
     - -8.7 / -0.9 / 9.0
     - 7.2 / 13.7 / 18.9
     - 10
     - 0.7
     - -3.1 / -1.2 / 8.2
     - 12.2 / 13.4 / 18.0
   * - Other paths between registers
     - 2
     - 0.1
     - 10.6
     - 26.9
     - 0
     - 0
     -
     -
   * - Total inserted by hold repair
     - 3,463
     - 207.7
     -
     -
     - 570
     - 38.5
     -
     -

Without their cells, the input endpoints of B6 would have had -33.5 ps of
hold slack at worst and -24.3 ps on average. The scan endpoints would have
had -9.6 ps at worst but +7.5 ps on average, and only 63 of the 2,166 would
have missed hold.

Causes
------

Most cells were padding. Hold repair pads ends that already meet its
margin unless told not to. At the global routes it found 8 ends under its
2 ps margin and inserted 1,001 cells, and on the extracted routes it found
12 ends under 6 ps and inserted 1,030. Lowering the clock tree stage's
margin from 10 to 4 ps (H1) saved only 333 cells, because the later stages
padded the same ends. The hook that now runs hold repair at the clock tree
and global route stages, and the repair after routing, pad nothing (H2).

The scan chains are stitched after the first global placement, before the
tree has leaves, and 4,274 of the 7,110 links of B6 joined flops on
different leaf nets. Such a link loses the credit for the common clock path
below the split, so the 5% derates apply to both branches. The two shift
paths below have about the same clock difference, yet the first needed a
21.8 ps cell and the second needs none:

.. code-block:: text

   valid[253] QN to state[8] SI, leaves 66 and 103, split after clkbuf_1_0_0
     21.78  220.95 v hold14052/Y (BUFx4_ASAP7_75t_R)
     -6.25  193.11   clock reconvergence pessimism
            20.06   slack (MET)
   backward_taken[96] QN to backward_taken[98] SI, both on leaf 45
    -22.04  164.74   clock reconvergence pessimism
            25.42   slack (MET)

The clock stage now stitches each domain again right after the tree is
built (H3). The flops are grouped by the net ahead of their leaf buffer,
the groups are taken in bands across the core, and each group is ordered
nearest first and then shortened by reversing stretches of it. The chain
count, the equal lengths, the clock of each chain and the rule that no
chain ends on a synchronizer first stage stay as before. The clock stage
writes the new order to ``5_cts.scan``, which the scan shift check reads
for the routed netlist. In H3 this leaves 786 links between leaf nets, of
which 42 leave a group, and on the tree of B6 the scan wiring grows from
14.3 to 20.0 mm. Grouping by the leaf net alone gave 23.6 mm,
and the route stage then failed with 1 to 3 tracks of global route overflow.

Input ports keep their cells. Their minimum input delay of 0 ps counts from
the mean register arrival, which the hold check takes early, while the
capture flop is taken late and the two share no clock path. With the 10 ps
hold uncertainty and the flop's hold time this needs about 23 ps more delay
than the port buffer and the wire give, whatever the clock difference. The
budget stays as it is, so the cells stay. Clocking the input register ahead
of the mean was not tried.

The SRAM clock pins are not late. At FF they lie -2.2 to +11.8 ps from the
register mean (``5_cts_macro_clocks.rpt`` of B6), and the clock difference
at the SRAM input endpoints is -0.9 ps on average. Their cells come from the
macro's 50 ps library hold time.

The hold margin of the repair is paid on top of the 10 ps hold uncertainty
and the 5% derates, which the flow's constraints and sign-off apply alike.
Sign-off needs a slack of 0. The margin only has to cover the differences
between the repair's view, the flow's timing and sign-off. In H3 the worst
hold slack at FF was 6.1 ps in the repair after routing, 3.3 ps in the
flow's timing after fill and 1.1 ps at sign-off. H4 raises the margin of
the repair after routing from 6 to 8 ps to keep more of that slack, at a
cost of 59 cells.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold repair cells
     - Port buffers as delay cells
     - Instances without fill
     - Setup, func, SS (ps)
     - Hold, func, FF (ps)
     - Hold, shift, FF (ps)
   * - B6
     - (as built)
     - 3,463
     - 987
     - 57,775
     - +34.4
     - +10.6
     - +12.4
   * - H1
     - clock tree margin 4 ps
     - 3,130
     - 995
     - 57,525
     - +35.8
     - +6.7
     - +10.4
   * - H2
     - no padding
     - 1,457
     - 640
     - 55,884
     - +34.3
     - +2.9
     - +6.7
   * - H3
     - H2, chains stitched again by clock branch
     - 511
     - 629
     - 54,575
     - +34.0
     - +3.3
     - +7.7
   * - H4
     - H3, margin after routing 8 ps
     - 570
     - 723
     - 54,634
     - +34.2
     - +5.6
     - +10.6

Slacks are those of the flow's timing on extracted parasitics. Every run
routed with no overflow, no router violation and no wiring fault, and every
run met setup and hold in both modes at both corners. H1 was not kept.

Sign-off timing (``--only timing``) on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS (ps)
     - Hold, func, FF (ps)
     - Hold, shift, FF (ps)
   * - S3 (layout of B6)
     - +45.0
     - +8.5
     - +11.3
   * - H2
     - +37.1
     - +1.7
     - +5.6
   * - H3
     - +37.1
     - +1.1
     - +6.8
   * - H4
     - +36.3
     - +3.3
     - +6.8

Every group of the timing sign-off passed in H2, H3 and H4. The worst
setup path at sign-off moved from the stall to an SRAM read address
(+45.0 ps in S3) to the stall to the bundle clock gates (+36.3 ps in H4,
against +50.0 ps in S3). The flow's timing shows the same loss on that path,
from +48.4 to +34.8 ps at SS. Setup repair rebuffered the fan-out of
``alloc_stall`` in another shape once the hold cells were gone, and the
branch to the gates now passes one more buffer (27 ps). The flow's worst
setup slack stayed at +34.2 ps, since repair stops once every path meets its
margin, and in S3 other paths held the flow's worst while sign-off found
those paths slightly better. Setup still passes with +36.3 ps, so the tree
was left as repair built it.

The scan shift check passed on the routed netlists of H3 and H4 with the new
record, all 17 chains. H4 went on to the GDS and the hand-off views, and the
GDS layer check passed. H2 to H4 routed in detail on 4 threads instead of
the flow's 8, and at 4 threads the flow rebuilt the DEF of B6 exactly. The
kept changes, rebuilt in the project's own build on 8 threads, gave the
same 570 cells, 54,634 instances and sign-off timing (+36.3 ps setup, +3.3
ps hold in func and +6.8 ps in shift at FF). Not run on H2 to H4:
the whole sign-off, the equivalence check of the routed netlist, DRC, LVS
and the power and drop checks. The 17 delay cells behind the ``scan_in``
ports were left in place and were not reviewed.
