First routed runs and the SRAM clocks (A7, A8, B2, B3)
======================================================

The plan hung the SRAM clock pins on the register tree at the mean arrival
after the tree was built, and met the macros' 50 ps input hold with delay
cells on each bank's address and enable nets (review finding DR15).

A7 was the first run through detailed routing. The SRAM clock pins were
taken off the net before the tree and hung on leaf nets afterwards. They
landed within 46 ps of the register mean, and hold repair at the clock tree
added 3,564 hold cells, with the kit's HB delay cells barred. Detailed
routing closed with 0 violations in 5 iterations. Setup was -4.1 ps at SS
(TNS -27.6 ps), functional hold +7.9 ps at FF, and shift hold -2.7 ps at FF.
A8 freed the HB1xp67 to HB4xp67 delay cells for hold repair only, which
cut the hold cells from 3,564 to 2,480.

B2, on the 4-candidate netlist, hung the SRAM clocks the same way and got
them only within 72 ps of the mean. Hold repair then put a delay cell on a
bank's read address, which is on the stall's path:

.. code-block:: text

   wns max -193.7
   tns max -710

The run was stopped at the clock tree. B3 kept the SRAM clock pins on the
core clock net when the tree was built. The tree builder balanced them with
the registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM clock pins against the register mean
   * - SS
     - -17 to +4 ps
   * - FF
     - -8 to +6 ps

Hold at the bank address and enable pins was 27 ps or more at FF, so no
delay cell was needed at the SRAM inputs, and the count of such cells is 0.
The clock stage now fails if any SRAM clock pin is more than 25 ps from the
mean. B3 stopped at global route on one track of overflow, which led to the
route stage's layer reserve (*Congestion (A0 to A6)*).
