Sign-off from a clean checkout (S3)
===================================

S3 ran ``make signoff`` with ``--record`` in a fresh clone of the
repository, with an empty home folder and an empty build folder. The flow
rebuilt the reduced-stack set-up, synthesis, the layout to GDS and the
hand-off views, and then ran the whole sign-off and the block's own checks.
It took 14 minutes. The figures it recorded are equal to those of S2, so the
build repeats exactly at its fixed thread counts.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF OPEN uoq (not signed off): 27 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the mutant bar (24 of 30 caught, 85% needed), whose six
survivors change nothing at the ports (*Second whole sign-off run (S2)*).
The block's own checks all passed on the routed design: the floorplan and
scan targets, the GDS layers, the scan shift through all 17 chains, the
four-state reset check on the RTL and on the synthesized netlist, and the
SLVT share (2.44% of all instances, 2.69% of logic cells).

Not judged in S3: antenna rules (the kit has none), hardened levels and
frozen views (there are none), and the record comparison, since the run
wrote the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
   * - setup slack, func, SS
     - +45.0 ps
   * - hold slack, func, FF
     - +8.5 ps
   * - hold slack, shift, FF
     - +11.3 ps
   * - clock skew, port skew, slew at TT
     - 21.7 ps, 10.4 ps, 34.7 ps
   * - power on the workload
     - 150.5 mW, SRAMs 132.4 mW
   * - static drop, worst rail
     - 1.39%
   * - placed cells without taps or fill
     - 54,567
   * - lines and branches covered
     - 99.8%, 98.8%
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
