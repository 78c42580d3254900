Azogues-UOQ integration notes
=============================

Azogues-UOQ (``uoq``) is a hard block of 178.2 x 111.51 um on ASAP7, built
on M1 to M7 and instantiated once per core. It uses all layers from M1 to M7
over its whole area, so the chip routes no signal across it. The block holds
57,775 instances without fill (run B6), of which 24 are
``fakeregfile_32x46`` macros. The ports and their behaviour are specified
in the Azogues-UOQ interface, section Ports, and the floorplan in the
Azogues-UOQ specification, section Floorplan. Measured figures name the run
that produced them, as listed in the run table (Runs).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Arrangement
   * - North
     - M5
     - ``dec_slot``
     - Ascending bit order from west to east, slot 0 at the west end,
       between the inner macro columns
   * - North
     - M5
     - ``dec_thread``, ``dec_ready``, ``dec_power_down``
     - Between slots 3 and 4, at the centre of the edge
   * - South
     - M5
     - ``alloc_slot``
     - Ascending bit order from west to east, slot 0 at the west end,
       between the inner macro columns
   * - South
     - M5
     - ``alloc_stall``
     - Between slots 3 and 4, at the centre of the edge
   * - West
     - M4
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``,
       ``redirect_valid``, ``redirect_thread``, ``scan_en``
     - Middle of the edge, in the gap between the SRAM banks (53.1 to
       58.4 um from the south edge)
   * - West
     - M4
     - ``reg_*``
     - Above the gap, up to the top of the core
   * - West
     - M4
     - ``scan_in``, ``scan_out``
     - Below the gap, down to the bottom of the core
   * - East
     -
     - None
     -

The decode and allocation slots follow the slot order of the neighbouring
decoders and allocation, so the buses connect without crossing. Their pins
are spread from 26.4 to 151.7 um from the west edge of the die, between the
inner SRAM columns.

Supplies
--------

The supply nets are ``VDD`` and ``VSS``. The supply pins of the block are
its M7 straps of 0.544 um, which run north to south over the full height of
the core in VDD and VSS pairs, 22 pairs in all. There are two pairs over
each of the four SRAM columns near the west and east edges, where most of
the current is drawn, one pair over each channel between the two columns of
a side, and 12 pairs about 10.6 um apart across the centre. The chip grid
lands on these straps. The block has no shape above M7 and none on V7.

Static IR drop inside the block is held to the 2.5% per rail of the
statement of work, and the chip budget must allow for it, since the drops
of the levels add. The layout flow estimates the drop at TT at 1.29% on VDD
and 1.06% on VSS (run B6). The sign-off ir check has not judged the block
yet.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift mode
   * - ``core_clk``
     - 800 MHz (1.25 ns)
     - 100 MHz
   * - ``cfg_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz

The port timing counts from the mean clock arrival at the registers of the
block. The insertion delay of the clock tree inside the block is part of its
timing models, and the chip clock tree must balance against it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean latency at SS
     - At TT
     - At FF
   * - ``core_clk``
     - 293 ps
     - 212 ps
     - 167 ps
   * - ``cfg_clk``
     - 121 ps
     - 83 ps
     - 63 ps

The latencies are those of sign-off run S1, in which the clock skew was
21.7 ps and the skew at the port registers 10.4 ps.

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted and
released asynchronously, in any order and each alone. Each is synchronized
inside the block by three flops on its own clock, and all flops are reset
synchronously, so the clock of a domain must run while its reset is
asserted. A reset must stay asserted for at least three cycles of its clock
to be seen. ``scan_en`` must be low in functional operation.

Port timing
-----------

The budgets below are the external delays that the block assumes, measured
from the mean clock arrival at its registers. The minimum delay of every
port is 0. Each port is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and
to drive a load of 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``dec_slot``, ``dec_thread``, ``dec_ready``, ``dec_power_down``
     - func
     - ``core_clk``
     - 0.560
     - 0.620
   * - ``redirect_valid``, ``redirect_thread``
     - func
     - ``core_clk``
     - 0.680
     -
   * - ``alloc_slot``, ``alloc_stall``
     - func
     - ``core_clk``
     - 0.810
     - 0.810
   * - ``reg_*``
     - func
     - ``cfg_clk``
     - 5.0
     - 5.0
   * - ``scan_*``
     - shift
     - both clocks at 10 ns
     - 5.0
     - 5.0

Scan
----

``scan_in`` and ``scan_out`` carry 17 chains. Chains 0 to 15 are clocked by
``core_clk`` and hold 441 or 442 flops each, and chain 16 is clocked by
``cfg_clk`` and holds 69. No chain mixes clocks. The scan flops have only an
inverting output, so a chain of odd length delivers its data inverted. The
exact chain lengths follow from the stitched netlist, since the chains are
stitched in placement order.

Each ``scan_in`` port drives its chain through an ``HB4xp67`` delay cell,
which meets hold in shift mode at FF against the input budget of the port.

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/pnr/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``uoq.gds``
     - Layout of the block. The kit provides no layout for
       ``fakeregfile_32x46``, so each macro is an empty cell of that name
   * - LEF
     - ``uoq.lef``
     - Abstract with the signal pins, the M7 supply pins and obstructions on
       M1 to M7
   * - Liberty
     - ``uoq_slow.lib``, ``uoq_typical.lib``, ``uoq_fast.lib``
     - Timing model of the functional mode at SS, TT and FF. Each corner is
       extracted and timed on its own from ``constraints/uoq_views.sdc``,
       which leaves out ``set_driving_cell`` because the parent times its
       own drivers into the pins
   * - Netlist
     - ``uoq.v``
     - Verilog netlist of the routed block with the scan chains stitched,
       without fill
   * - DEF
     - ``uoq.def``
     - Placed and routed block, fill included
   * - SPEF
     - ``uoq_slow.spef``, ``uoq_fast.spef``
     - Extracted parasitics, written by the timing of the slow and fast
       corners. The platform has one set of extraction rules for all
       corners, so the two files differ only slightly
   * - SDC
     - ``uoq_func.sdc``, ``uoq_shift.sdc``
     - Constraints of the functional and scan shift modes, as written out
       by the timing of the routed block
