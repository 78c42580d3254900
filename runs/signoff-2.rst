Second whole sign-off run (S2)
==============================

S2 ran ``make signoff`` with the tie cells renamed (*First whole sign-off
run (S1)*). The layout is that of S1 apart from the names, so the timing,
DRC and LVS figures are unchanged. The run took 11 minutes, wrote
``runs/signoff.csv`` with ``--record``, and ended in SIGNOFF FAIL with 25
checks passed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 8 unread inputs not listed under [[allow]]
           what = "unread_input": reg_wdata[24], reg_wdata[25], ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 403 crossings with no [[crossing]] entry
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   FAIL  mutants      1 of 2 items passed
   PASS  ir           2 of 2 items passed

No register has bits 31 to 24, so those write-data bits are not captured.
They are now listed as unread inputs with that reason. The crossings are now
listed: the request and acknowledge synchronizers of the register port, the
three reset inputs into their synchronizers, and the request fields and read
data as qualified by those synchronizers. A run of only these two checks on
the same layout then passed both (structure 7 of 7, crossings 7 of 7).

The mutant check caught 24 of 30 over all modules and 20 of 20 in control
logic. The six survivors change nothing at the ports:

* Four only add lock bits (a bit stuck at 1, a wider body range, a window
  bit forced to 1, a bit set by reset or flush). Lock bits are read only by
  a replaying thread's window, which starts inside the locked body, and
  lanes past the body's end come from the head buffer.
* One is the captured step of a group's first branch to a target, which is
  never used because every chain in a group starts armed.
* One is a count carried to slot 7 at rank 6, which needs seven branches at
  distance 1 ending at slot 7 and so a distance of 1 from the group before,
  which no input gives.

They stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
   * - power, workload at 800 MHz
     - 150.5 mW, of which the SRAMs 132.4 mW
   * - static drop, worst rail
     - 1.39% (9.7 mV), limit 2.5%
   * - setup slack, SS
     - +45.0 ps
   * - hold slack, FF
     - +8.5 ps
   * - gate-level runs on both netlists
     - 24 of 24 passed
   * - DRC markers beyond a stock block's
     - 0
