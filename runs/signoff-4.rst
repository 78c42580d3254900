Sign-off from a clean checkout (S4)
===================================

S4 ran ``make signoff`` with ``--record`` in a fresh clone of the
repository, with an empty home folder and an empty build folder, after the
outline was frozen, the hold cells were cut at their causes (*Hold cells by
path class (H1 to H4)*) and the hand-off views were committed. The flow
rebuilt the reduced-stack set-up, synthesis, the layout to GDS and the
hand-off views, and then ran the whole sign-off and the block's own checks.
It took 19 minutes. The layout equals that of H4, and the views that it
built equal the committed ones.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF OPEN uoq (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, levels, faults, record

The one open item is still the mutant bar, 24 of 30 caught against the 85%
needed. The draw is the same as in S3, and the sign-off's own proof of each
of the six survivors ends undecided at its conflict limit. The third attempt
on them is described in *Formal search on the surviving mutants*.

The worst setup path at SS runs from ``alloc_stall`` to the enable of a
bundle clock gate and touches no SRAM arc, so the signed setup figure of
+36.3 ps is not an estimate. The report of the paths that touch no SRAM arc
(``make setup_without_sram``, read from the run's endpoint tables) gives:

.. code-block:: text

   func/SS: worst setup 36.3 ps, without SRAM arcs 36.3 ps (alloc_stall -> u_bundle.g_slot[5].u_gate.u_cell/ENA)
   func/FF: worst setup 178.6 ps, without SRAM arcs 201.8 ps (alloc_stall -> u_bundle.g_slot[4].u_gate.u_cell/ENA)

The block's own checks all passed on the routed design: the floorplan and
scan targets with the frozen outline (starting utilization 45.96%), the
abstract against the frozen die and the pin table, the GDS layers, the scan
shift through all 17 chains in the order written by the clock stage, the
four-state reset check on the RTL and on the synthesized netlist, and the
SLVT share (3.19% of all instances, 4.19% of logic cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - S4
   * - setup slack, func, SS
     - +45.0 ps (ends at an SRAM pin, estimate)
     - +36.3 ps (no SRAM arc)
   * - setup slack without SRAM arcs, func, SS
     - +49.7 ps
     - +36.3 ps
   * - hold slack, func, FF
     - +8.5 ps
     - +3.3 ps
   * - hold slack, shift, FF
     - +11.3 ps
     - +6.8 ps
   * - hold cells
     - 3,463
     - 570
   * - placed cells without taps or fill
     - 54,567
     - 51,426
   * - instances without fill
     - 57,775
     - 54,634
   * - cell area
     - 7,464 um2
     - 7,257 um2
   * - wire length
     - 677.7 mm
     - 674.0 mm
   * - clock skew, port skew, slew at TT
     - 21.7 ps, 10.4 ps, 34.7 ps
     - 21.3 ps, 10.1 ps, 31.5 ps
   * - power on the workload
     - 150.5 mW, SRAMs 132.4 mW
     - 150.4 mW, SRAMs 132.4 mW
   * - static drop, worst rail
     - 1.39%
     - 1.42%
   * - SLVT share, all instances and logic cells
     - 2.44%, 2.69%
     - 3.19%, 4.19%
   * - lines and branches covered
     - 99.8%, 98.8%
     - 99.8%, 98.8%
   * - mutants caught, all and control
     - 24 of 30, 20 of 20
     - 24 of 30, 20 of 20
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0, 0

The hold slack at FF is smaller because hold repair no longer pads ends
that already meet its margin. The synthesized netlist holds 1,691 SLVT
cells. Repair after synthesis left 1,467 of them in S3 and 2,155 in S4, on
the changed layout, which is still far under the limit of 25%. Which repair
step added them was not traced.

Not judged in S4: antenna rules (the kit has none), hardened levels and
frozen views (there are none), and the record comparison, since the run
wrote the record. The DRC deck ran on 44 of the die's 216 windows, as the
sign-off draws them. Power and drop rest on the SRAM's stated power, and
timing through the SRAMs on its typical-only view, so those are estimates.
