The allocation stall's final choice (P3)
========================================

The stall arrives 810 ps into the cycle and must hold the bundle at the next
edge. Inside the block that leaves about 355 ps to a bank's SRAM read
address (1,250 less 810, the 35 ps uncertainty and the macro's 50 ps address
setup) for the input buffer, a buffer tree to about 100 loads and one
multiplexer. In P2 synthesis had merged the stall's row multiplexer into the
thread-choice logic (*First placement and global route (P1, P2)*).

Each bank now computes its read row as ``stall ? held row : next row``, and
every held read-stage flop loads ``stall ? held : next``. The next values are
kept nets, so synthesis has nothing to fold the stall into. The kit has no
two-way multiplexer cell, so each choice is an AO cell that takes both
polarities of the stall, and the stall net has 190 load pins (87
multiplexers, 9 clock gate enables and one flop) against 73 before.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Cells after the stall, before
     - After
   * - SRAM read address and last-row registers
     - 6
     - 1
   * - read entry registers
     - 8
     - 2
   * - stage X lanes
     - 9
     - 2
   * - other held flops
     - 2 to 7
     - 2
   * - bundle clock gates
     - 2
     - 1

.. list-table::
   :header-rows: 1

   * - Slack of the worst stall path (ps)
     - Before
     - After
   * - synthesis, unbuffered nets
     - -212.7
     - -158.8
   * - synthesis estimate of the layout
     - +35.0
     - +78.3
   * - placement, SS, ideal clocks
     - -0.4
     - +45.4

P3 placed 61,620 instances with WNS 0.0 ps. The 20 worst stall endpoints
are all SRAM read addresses, at +45 to +59 ps. A variant that also kept the
held values put 90 pins on the port net and was worse on every path. In the
routed run B6 the stall path has +39.5 ps at SS.
