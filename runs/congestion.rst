Congestion (A0 to A6)
=====================

The first global route overflowed by 573 tracks (*First placement and global route (P1, P2)*).
Each fix below was judged at a probe of global routing on the placed
design, with three placement seeds, on the 49,940-cell netlist with 8
candidates. Detailed routing was started only once the probe showed no
overflow left to speak of.

Three causes were found in the overflow map and the placement picture:

* The placer filled the empty channels between the macro columns with about
  960 cells of the centre's logic (detector and crossbar). Their wires had
  to cross the inner macro column, where only M6 runs horizontally, with a
  capacity of about 6 tracks a gcell.
* The M5 straps at 2.7 um pitch had via stacks down to M2 that took about a
  third of M4's tracks at every strap column. The overflow map showed
  columns of overflow every 10.8 um.
* The read crossbar converged on the bundle in the south band.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks, 3 seeds)
   * - A0
     - one tie cell per macro, beside its pins
     - 406, 1,282, 238
   * - A1
     - all west pins in the gap between the banks
     - 314, 529, 302
   * - A2
     - M5 straps at 5.4 um pitch (IR estimate 1.02% to 1.23%; 10.8 um gave 3.3% and was rejected)
     - 351, 236, 217
   * - A3
     - soft blockage over the channels
     - 127, 168, 122
   * - A4
     - placer routability target 0.8 (was 1.0)
     - 95, 108, 144
   * - A5
     - channel rows cut back to a 1.08 um strip beside the outer pins, tie cells fixed in the strip
     - 43, 23, 28
   * - A6
     - channel narrowed from 16.2 to 9.72 um, centre widened from 124 to 143 um
     - 27, 11, 9

The tie cells also removed the 1,104 buffers that repair had put behind the
shared tie net (67,030 to 61,043 instances on the same netlist). A channel
of 6.48 um gave 71, 20 and 10 tracks and one seed with 18.8% SLVT, so 9.72 um
was kept. The west pins went back above and below the gap once the gap
narrowed to 6.1 um (run B1), because 112 pins need more than its 66 tracks.

With the smaller netlist of 4 candidates and after the clock tree and
repair, the route stage's global route shows 0 to 1 track before repair
and 0 after (run B6). The route stage reserves 20% of M4 to M7 and 25% of
M2 and M3. The detailed router had closed with 35 tracks over at 25% on
every layer (run A7), so the upper reserve was lowered.
