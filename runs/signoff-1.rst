First whole sign-off run (S1)
=============================

``make signoff`` rebuilt the block from synthesis to GDS and ran the whole
sign-off on the routed layout of run B6, in both modes at the slow, typical
and fast corners. The run took 13 minutes. Its verdict was SIGNOFF FAIL.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   ERROR rtl          0 of 1 items passed
   ERROR structure    0 of 1 items passed
   ERROR crossings    0 of 1 items passed
   ERROR equiv        0 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  parasitics   0 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   ERROR gatesim      12 of 13 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        3 of 3 items passed
   ERROR record       0 of 1 items passed

Every error but one came from the netlist that sign-off writes from the
layout:

.. code-block:: text

   final.v:225000: ERROR: Failed to detect width for identifier
   \tie_high_g_bank_0_u_bank_g_word_0_u_sram_u_macro!

The tie cell that the floorplan stage puts beside each macro had the same
name as its net, and Verilog holds both in one scope. The same clash left
the 24 tie nets without parasitics at every corner. The tie cells are now
named ``tie_cell_*`` and their nets ``tie_high_*``. The record check failed
because ``runs/signoff.csv`` did not exist yet, and the mutant check caught
24 of 30 mutants over all modules (85% is needed) and every one of the 20 in
control logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
   * - setup slack, func, SS
     - +45.0 ps
   * - hold slack, func, FF
     - +8.5 ps
   * - hold slack, shift, FF
     - +11.3 ps
   * - clock skew, port skew
     - 21.7 ps, 10.4 ps
   * - clock slew at TT
     - 34.7 ps (limit 60)
   * - placed cells (no taps or fill)
     - 54,567
   * - synthesized cells
     - 42,397
   * - die
     - 178.2 x 111.5 um
   * - DRC, router violations
     - 0, 0
   * - lines and branches covered
     - 99.8%, 98.8%
   * - mutants caught
     - 80% of 30, 100% of 20 in control logic
   * - throughput, stream and replay
     - 8.0, 8.0 ops a cycle
   * - empty-queue latency
     - 4 cycles

Power and static drop were not judged in S1, since both need the netlist
that failed to read.
