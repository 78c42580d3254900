Azogues-UOQ integration notes
=============================

Azogues-UOQ (``uoq``) is a hard block of 178.2 x 111.51 um on ASAP7, built
on M1 to M7 and instantiated once per core. It uses all layers from M1 to M7
over its whole area, so the chip routes no signal across it. These notes
describe the layouts of release 1.8, which releases 1.8.1 and 1.8.2
deliver unchanged. Its standard outline holds 51,510 logic cells and 24
``fakeregfile_32x46`` macros (run R9). A compact derivative of 152.388 x
111.51 um is delivered beside it (Compact derivative, below), and a 900
MHz speed grade of the standard outline, with the same outline and pins
(900 MHz speed grade, below); all three are built from one RTL. The ports
and their behaviour are specified
in the Azogues-UOQ interface, section Ports, and the floorplan in the
Azogues-UOQ specification, section Floorplan. Measured figures name the run
that produced them, as listed in the run table (Runs).

Outline
-------

The block's origin is its lower left corner, and its outline is the die,
from (0, 0) to (178.2, 111.51) um. Its cell rows and the core lie from
(3.456, 2.16) to (174.744, 109.35) um. The abstract is drawn in orientation
R0 with the decode pins on the north edge and the allocation pins on the
south edge, and it must be placed in R0, since the slot order of both buses
runs from west to east. Its pins lie on the kit's M4 and M5 track grids
counted from the origin. The outline is frozen with the RTL (Azogues-UOQ
specification, section Die size).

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
22 pairs of M7 straps, each 0.544 um wide, which run north to south from
y = 2.151 to 109.359 um. In each pair the ``VSS`` strap lies west of the
``VDD`` strap, 0.48 um apart, so the pair is 1.568 um wide. The chip grid
lands on these straps from M8 or above. The block has no shape above M7 and
none on V7. The table gives the west edge of each strap, read from the
committed abstract.

.. list-table::
   :header-rows: 1

   * - Pairs
     - Over
     - Pitch (um)
     - ``VSS`` west edges (um)
     - ``VDD`` west edges (um)
   * - 2
     - West outer SRAM column
     - 3.04
     - 3.92, 6.96
     - 4.944, 7.984
   * - 1
     - West channel
     -
     - 13.351
     - 14.375
   * - 2
     - West inner SRAM column
     - 3.04
     - 19.742, 22.782
     - 20.766, 23.806
   * - 12
     - Centre
     - 10.622
     - 29.613 + 10.622 k, k = 0 to 11
     - 30.637 + 10.622 k, k = 0 to 11
   * - 2
     - East inner SRAM column
     - 3.04
     - 153.284, 156.324
     - 154.308, 157.348
   * - 1
     - East channel
     -
     - 162.715
     - 163.739
   * - 2
     - East outer SRAM column
     - 3.04
     - 169.106, 172.146
     - 170.13, 173.17

The static drop inside the block is 0.97% of the supply on ``VSS`` and
0.96% on ``VDD``, with each rail fed over its 22 M7 pins and the cells
drawing the power of the sustained workload at TT, against the block's
share of 2.5% per rail (run R9). The drops of the levels add, so the chip
budget must allow for it. The power on the sustained workload at 800 MHz
and TT is 104.1 mW (run R9), of which the 24 SRAMs take 86.8 mW (run R10);
each SRAM clock has an edge only for an access that is used. Both figures
rest on the SRAM's typical-only view and its stated power, so they are
estimates. The other two layouts are given in their sections below.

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

Each clock enters on the west edge and drives its own tree inside the
block. The timing models count from the clock pin, so they hold the
insertion delay, and the chip tree balances ``core_clk`` at the block's pin
against its other loads with the latencies below. They are the mean clock
arrival at the block's registers, from the pin, as sign-off measured it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion delay at SS
     - At TT
     - At FF
   * - ``core_clk``
     - 301 ps
     - 219 ps
     - 172 ps
   * - ``cfg_clk``
     - 135 ps
     - 97 ps
     - 75 ps

These are the standard outline of release 1.8 (run R10),
where the clock skew inside the block is 25.7 ps and the skew at the port
registers 13.3 ps at SS. The other two layouts are given in their sections
below.

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted and
released asynchronously, in any order and each alone. Each is synchronized
inside the block by three flops on its own clock, and all other flops are
reset synchronously, so the clock of a domain must run while its reset is
asserted. A reset must last at least one period of its clock (*Azogues-UOQ interface*,
Resets). During a core reset ``dec_ready`` is low and every allocation
slot is invalid, and ``dec_ready`` rises in the first cycle in which the
logic is out of reset. A register-port reset clears only the handshake of
the register port, and the queue keeps running. The Azogues-UOQ interface,
section Resets, gives the exact cycles. ``scan_en`` must be low in
functional operation.

Timing model
------------

The committed timing models (``views/``) describe the functional mode.
The table gives, for each port group, the worst input constraints and the
range of the clock-to-output delay, read by ``scripts/liberty_ports.py``
from the committed models of the standard outline of release 1.8 (run
R9). Constraints are taken at 10 ps of clock and
data transition, and delays at 10 ps of clock transition into the 5 fF port
load. They count from the block's clock pin, so they hold the insertion
delay. A negative setup time means that the data may arrive after the clock
edge at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Corner
     - Setup, worst (ps)
     - Hold, worst (ps)
     - Clock to output (ps)
   * - ``dec_slot``, ``dec_thread`` (inputs)
     - ``core_clk``
     - SS / TT / FF
     - 204.6 / 127.6 / 91.2
     - 237.2 / 171.3 / 136.2
     -
   * - ``dec_ready``, ``dec_power_down`` (outputs)
     - ``core_clk``
     - SS / TT / FF
     -
     -
     - 460.9 to 640.8 / 331.6 to 445.8 / 257.7 to 334.9
   * - ``redirect_valid``, ``redirect_thread``
     - ``core_clk``
     - SS / TT / FF
     - -65.5 / -61.6 / -54.7
     - 188.1 / 144.0 / 119.0
     -
   * - ``alloc_stall`` (input)
     - ``core_clk``
     - SS / TT / FF
     - 51.4 / 33.0 / 22.8
     - 159.6 / 120.5 / 99.1
     -
   * - ``alloc_slot`` (outputs)
     - ``core_clk``
     - SS / TT / FF
     -
     -
     - 399.3 to 569.0 / 284.8 to 398.4 / 218.5 to 300.7
   * - ``reg_*`` (inputs)
     - ``cfg_clk``
     - SS / TT / FF
     - 402.9 / 258.3 / 182.8
     - 31.5 / 30.3 / 27.1
     -
   * - ``reg_ack``, ``reg_rdata`` (outputs)
     - ``cfg_clk``
     - SS / TT / FF
     -
     -
     - 257.7 to 468.5 / 181.0 to 312.8 / 137.2 to 225.2

The hold times of the ``core_clk`` inputs are large because they count from
the pin, ahead of the clock's insertion delay (Clocks and resets).
``scan_in`` and ``scan_en`` carry no arcs in these models, since scan
shift is a test mode. Each ``scan_out`` bit has the clock-to-output arcs of
the last flop of its chain (452.4 to 671.5 ps on ``core_clk`` and 295.5 to
307.1 ps on ``cfg_clk`` at SS), which no functional path uses. The scan
ports' budgets are in the table of port timing below.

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

The block has 17 scan chains, each from one ``scan_in`` bit to the
``scan_out`` bit of the same index. ``scan_en`` high selects shift for all
chains at once, and the chains shift at up to 100 MHz on both clocks
(10 ns). No chain mixes clocks, and while the chains shift the functional
ports must be held idle.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Output
   * - 0
     - ``core_clk``
     - 444
     - True
   * - 1 to 15
     - ``core_clk``
     - 445
     - Inverted
   * - 16
     - ``cfg_clk``
     - 70
     - True

These are the chains of the standard outline of release 1.8 (run G14). The
chains hold the spare flops too, one a cluster, so their lengths follow the
layout. The scan flops have only an inverting output, so a chain of odd
length delivers its data inverted. The chains are stitched again by clock branch
once the clock tree is built, and the order of each chain is written with
the layout (``5_cts.scan`` in the build). Each ``scan_in`` port drives its
chain through an ``HB4xp67`` delay cell, which meets hold in shift mode at
FF against the input budget of the port.

Compact derivative
------------------

The compact derivative (``uoq``, outline ``compact``) is the same block on
a die of 152.388 x 111.51 um (16,992.8 um2), for a chip that places 96
copies. Its registers, function, ports, reset values and constraints are
those of the standard outline of the same release, and it is built from
the same netlist (Azogues-UOQ specification, Compact derivative). Software sees no difference. Its views are committed in
``views/compact/`` and written by ``make handoff VARIANT=compact`` into
``build/compact/pnr/handoff/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard outline of release 1.8
     - Compact derivative of release 1.8
   * - Die
     - 178.2 x 111.51 um, 19,871 um2
     - 152.388 x 111.51 um, 16,992.8 um2
   * - Core
     - (3.456, 2.16) to (174.744, 109.35) um
     - (3.456, 2.16) to (151.308, 109.35) um
   * - ``dec_slot`` and ``alloc_slot`` pins, x span
     - 26.4 to 151.7 um
     - 21.1 to 133.7 um
   * - West pins
     - y as in the standard outline
     - the same, on the same M4 tracks
   * - East edge
     - no pins, macros 3.456 um from the edge
     - no pins, macros 1.08 um from the edge
   * - M7 supply pins
     - 22 a net
     - 22 a net
   * - Placed instances without fill (run R9)
     - 51,510 logic cells
     - 52,055 logic cells
   * - ``core_clk`` mean insertion at SS / TT / FF (run R10)
     - 301 / 219 / 172 ps
     - 279 / 201 / 158 ps
   * - ``cfg_clk`` mean insertion at SS / TT / FF (run R10)
     - 135 / 97 / 75 ps
     - 132 / 94 / 73 ps
   * - Clock skew at SS (run R10), skew at the port registers (run R9)
     - 25.7 ps, 13.3 ps
     - 32.8 ps, 17.5 ps
   * - Worst setup slack at SS, functional mode (runs R9 and R10)
     - +28.4 ps (the stall to the SRAM read gate of bank 2)
     - +49.9 ps (the stall to the SRAM read gate of bank 0)
   * - Power on the workload at TT (run R9)
     - 104.1 mW (estimate)
     - 104.1 mW (estimate)
   * - Static drop, worst rail (run R9)
     - 0.97% (estimate)
     - 0.95% (estimate)

The origin is the lower left corner, the abstract is drawn and placed in
R0, and the pins keep the standard's edges, layers and order. The
derivative's ``dec_slot`` and ``alloc_slot`` pins are spread over a
shorter span, so the parent's buses to them must be rebuilt, and bit
``n`` is not at the same x as in the standard. The east macros end 1.08
um from the die edge, and the block uses M1 to M7 over its whole area, so
a neighbour must keep its own spacing on that side.

Each port group's timing, read from the models at 10 ps of transition and
5 fF of load as in Timing model, is given below against the standard's in
ps, from the committed models of release 1.8. In run R9 the derivative's
own check (``compare_views``) passes every group within 2% of the clock
period in the direction that costs the parent, and
no data input's capacitance rises by more than 1 fF. The scan ports are
timed in shift mode alone.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure, SS
     - Standard
     - Compact
     - Figure, FF
     - Standard
     - Compact
   * - ``dec_slot``, ``dec_thread``
     - worst setup
     - 204.6
     - 203.0
     - worst hold
     - 136.2
     - 129.4
   * - ``dec_ready``, ``dec_power_down``
     - latest output
     - 640.8
     - 612.8
     - earliest output
     - 257.7
     - 247.6
   * - ``redirect_*``
     - worst setup
     - -65.5
     - -42.6
     - worst hold
     - 119.0
     - 105.5
   * - ``alloc_stall``
     - worst setup
     - 51.4
     - 55.1
     - worst hold
     - 99.1
     - 98.2
   * - ``alloc_slot``
     - latest output
     - 569.0
     - 557.5
     - earliest output
     - 218.5
     - 206.2
   * - ``reg_*`` inputs
     - worst setup
     - 402.9
     - 417.9
     - worst hold
     - 27.1
     - 27.8
   * - ``reg_ack``, ``reg_rdata``
     - latest output
     - 468.5
     - 467.5
     - earliest output
     - 137.2
     - 132.7

The derivative's ``redirect_*`` inputs need about 23 ps more setup at SS than
the standard's and its ``alloc_stall`` 3.7 ps more, within the ports'
budgets. Its latest outputs at SS come no later than the standard's, and
its earliest outputs at FF come up to 12.3 ps earlier (``alloc_slot``).

The derivative's 16 ``core_clk`` chains hold 444 flops (chains 0, 4, 8 and
12, output true) or 445 flops (the other twelve, output inverted), and
chain 16 holds the 70 ``cfg_clk`` flops, output true (run G15). Its 46 spare clusters are all unused.

900 MHz speed grade
-------------------

The 900 MHz speed grade (``make handoff VARIANT=900``) is the standard
outline timed and laid out for ``core_clk`` at 900 MHz (1.111 ns), for the
product's faster bin. It takes the standard's slot in the chip's floorplan
unchanged: its outline, core, macros, supply straps and pins are the
standard outline's, and its abstract (``views/900/uoq.lef``) is byte for
byte the standard's (``views/uoq.lef``), so integration changes only the
timing models. Its registers, function, ports, reset values and register
map are those of the standard outline of the same release, built from the
same RTL (Azogues-UOQ specification, 900 MHz speed grade). Its netlist is its
own, synthesized at the grade's period, so its cells, spare clusters, scan
chains and test patterns are not the standard's. Its views are committed in
``views/900/`` and written by ``make handoff VARIANT=900`` into
``build/900/pnr/handoff/``.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` runs at 900 MHz in the functional mode. ``cfg_clk`` stays at
100 MHz, scan shift stays at 100 MHz on both clocks, and the setup and hold
uncertainties stay 35 ps and 10 ps. Each functional port budget keeps its
share of the 800 MHz period, rounded up to the next picosecond. The budgets
count, as at 800 MHz, from the clock arrival at the register nearest the
registers' mean arrival; every port's minimum delay is 0, and each input is
driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, 800 MHz (ns)
     - Input delay, 900 MHz (ns)
     - Output delay, 800 MHz (ns)
     - Output delay, 900 MHz (ns)
   * - ``dec_slot``, ``dec_thread``, ``dec_ready``, ``dec_power_down``
     - 0.560
     - 0.498
     - 0.620
     - 0.552
   * - ``redirect_valid``, ``redirect_thread``
     - 0.680
     - 0.605
     -
     -
   * - ``alloc_slot``, ``alloc_stall``
     - 0.810
     - 0.720
     - 0.810
     - 0.720
   * - ``reg_*``
     - 5.0
     - 5.0
     - 5.0
     - 5.0
   * - ``scan_*`` (shift mode)
     - 5.0
     - 5.0
     - 5.0
     - 5.0

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard outline at 800 MHz, release 1.8
     - 900 MHz grade, release 1.8
   * - Die, core, macros, pins, supply pins
     - 178.2 x 111.51 um, as in Outline and Pins
     - the same; abstract byte for byte the standard's
   * - Worst setup slack at SS, functional mode (runs R9 and R10)
     - +28.4 ps (the stall to the SRAM read gate of bank 2)
     - +27.0 ps at 1,111 ps (the stall to the bundle's gate of slot 6)
   * - Worst hold slack at FF, functional and shift (run R9)
     - +6.3 ps, +9.4 ps
     - +7.8 ps, +8.9 ps
   * - ``core_clk`` mean insertion at SS / TT / FF (run R10)
     - 301 / 219 / 172 ps
     - 279 / 202 / 159 ps
   * - ``cfg_clk`` mean insertion at SS / TT / FF (run R10)
     - 135 / 97 / 75 ps
     - 131 / 90 / 68 ps
   * - Clock skew at SS (run R10), skew at the port registers (run R9)
     - 25.7 ps, 13.3 ps
     - 32.1 ps, 18.9 ps
   * - Placed instances without fill (run R9)
     - 51,510 logic cells
     - 52,619 logic cells
   * - SLVT share of the logic cells (run R9)
     - 4.09%
     - 19.97% (18.73% of all placed instances)
   * - Power on the workload at TT (run R9)
     - 104.1 mW at 800 MHz (estimate)
     - 113.6 mW at 900 MHz (estimate), of which the macros take 93.7 mW
       (run R10)
   * - Static drop, worst rail (run R9)
     - 0.97% (estimate)
     - 1.26% (estimate)
   * - Spare clusters (run R9)
     - 52, all unused, 832 cells (1.62%), every logic cell within 18.0 um
       of one
     - 53, all unused, 848 cells (1.61%), every logic cell within 18.0 um
       of one

The grade's power is below the limit of 135 mW that the product set for
it. Its macros draw the larger share of it, in proportion to the clock,
and its grid is the standard's; the drop map of sign-off judges both.

Port timing against the standard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives each port group's timing read from the models in ps, at
10 ps of transition and 5 fF of load as in Timing model: the standard's
committed models of release 1.8 (``views/``) against the grade's
(``views/900/``), both rebuilt and held equal by sign-off in run R9.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Standard, SS / TT / FF
     - 900 MHz grade, SS / TT / FF
   * - ``dec_slot``, ``dec_thread``
     - worst setup
     - 204.6 / 127.6 / 91.2
     - 174.7 / 117.7 / 86.2
   * - ``dec_slot``, ``dec_thread``
     - worst hold
     - 237.2 / 171.3 / 136.2
     - 210.2 / 152.9 / 123.0
   * - ``dec_ready``, ``dec_power_down``
     - clock to output
     - 460.9 to 640.8 / 331.6 to 445.8 / 257.7 to 334.9
     - 451.2 to 606.5 / 318.7 to 418.8 / 242.5 to 316.3
   * - ``redirect_*``
     - worst setup
     - -65.5 / -61.6 / -54.7
     - -48.0 / -47.4 / -45.9
   * - ``redirect_*``
     - worst hold
     - 188.1 / 144.0 / 119.0
     - 165.2 / 129.6 / 110.2
   * - ``alloc_stall``
     - worst setup
     - 51.4 / 33.0 / 22.8
     - 32.1 / 22.1 / 17.7
   * - ``alloc_stall``
     - worst hold
     - 159.6 / 120.5 / 99.1
     - 166.9 / 124.0 / 99.9
   * - ``alloc_slot``
     - clock to output
     - 399.3 to 569.0 / 284.8 to 398.4 / 218.5 to 300.7
     - 348.0 to 481.5 / 252.7 to 347.5 / 197.9 to 282.7
   * - ``reg_*`` inputs
     - worst setup
     - 402.9 / 258.3 / 182.8
     - 442.9 / 287.4 / 201.7
   * - ``reg_*`` inputs
     - worst hold
     - 31.5 / 30.3 / 27.1
     - -5.9 / 3.1 / 6.6
   * - ``reg_ack``, ``reg_rdata``
     - clock to output
     - 257.7 to 468.5 / 181.0 to 312.8 / 137.2 to 225.2
     - 231.9 to 430.3 / 161.6 to 287.0 / 121.2 to 204.8

The grade's ``alloc_stall`` needs 19.2 ps less setup at SS than the
standard's, 7.3 ps more hold at SS and 0.9 ps more at FF. The latest
output of every group comes earlier at SS than the standard's (606.5
against 640.8 ps, 481.5 against 569.0 ps, 430.3 against 468.5 ps), and
the register port's inputs need 40.0 ps more setup, far inside their 5 ns
budget. At FF the earliest output of each group is at most 20.6 ps earlier
than the standard's (``alloc_slot``). The project's check
``check_view_budgets`` times each model against the grade's budgets
(Azogues-UOQ specification, 900 MHz speed grade, Targets and checks); in
run R9 it passes at SS and FF, with the smallest margins on the stall's
setup (+25.8 ps at SS, where sign-off finds +27.0 ps on the stall's worst
path) and the decode inputs' hold (+9.3 ps at FF).

Reference arrivals
~~~~~~~~~~~~~~~~~~

Each model comes with ``uoq_CORNER_reference.txt`` (Hand-off views), which
gives the figures from which the budgets count in that model's own timing:
the mean arrival of each clock at its registers, the early and late
arrival at the register nearest that mean, and the least and most delay
and slew of the budgets' ``BUFx2`` driver into each input group. For
``core_clk`` these are, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard: mean, reference early, late
     - 900 MHz grade: mean, reference early, late
   * - SS
     - 263.92, 244.40, 283.44
     - 243.15, 224.27, 262.03
   * - TT
     - 195.33, 181.13, 209.52
     - 179.29, 167.57, 191.02
   * - FF
     - 156.24, 145.26, 167.23
     - 143.47, 132.75, 154.19

These are the committed reference files of release 1.8. The models' timing
extracts the routed block with the flow's extraction rules and gives less
insertion than sign-off's extraction (Figures): 36.9 ps less at SS in the
standard and 36.3 ps in the grade, 23.3 and 22.9 ps at TT, 16.0 and 15.7 ps
at FF (run R10). A parent that times against the models should take the
reference files. The grade's ``core_clk`` insertion is 21 ps shorter than
the standard's at SS by the models and by sign-off alike (16 ps at TT and
13 ps at FF by sign-off), so a chip tree balanced to one layout must be
balanced again for the other.

Scan
~~~~

The grade has the standard's 17 chains and ports. Its chains hold 445 flops of ``core_clk`` (chains 0 to 15, output inverted), and chain 16 the 70 flops of ``cfg_clk``, output true (run G16).
Its spare flops sit in the chains as in the standard, and its test patterns
must be generated from its own netlist (``uoq.v`` of its hand-off).

Choosing a grade
~~~~~~~~~~~~~~~~

The grade and the standard outline are drop-in replacements for each other
in the floorplan; only the timing models, the netlist and the GDS differ.
A chip that runs ``core_clk`` at 800 MHz may take either. The grade draws
more leakage (SLVT cells, 19.97% of its logic cells against 4.09%, run R9)
and more power at its higher clock, its ``core_clk`` insertion is 21 ps
shorter at SS (Reference arrivals), and the parent's ``alloc_stall`` must
be held 0.9 ps longer at FF and 7.3 ps longer at SS by the models. A
metal-only fix of the grade would start
from its own routed layout; none has been tried (Known limitations).

Changes in release 1.8.2
------------------------

Release 1.8.2 changes documents alone. The interface now states which ops
of the waiting SMT thread its latency bounds hold for, and how long an op
behind a longer backlog of its thread waits (Azogues-UOQ interface, Latency
and throughput). The block's function is release 1.8's. The RTL, the three
layouts, their netlists, abstracts and timing models are release 1.8's,
byte for byte.

Changes in release 1.8.1
------------------------

Release 1.8.1 changes these notes alone. The RTL, the three layouts, their
netlists, abstracts and timing models are release 1.8's, byte for byte.

Changes in release 1.8
----------------------

Release 1.8 changes the register port alone. A request is taken once
``reg_req`` is high at two ``cfg_clk`` edges in a row, so an access takes
one ``cfg_clk`` cycle more: ``reg_ack`` rises at the fourth edge after the
first edge that samples ``reg_req`` high (Azogues-UOQ interface, Register
port). A write raised as a register-port reset that one edge samples ends
is now performed exactly once and acknowledged after it is in effect.
``reg_req`` and the request fields must meet the setup and hold of every
``cfg_clk`` edge, also as the requester drops and raises ``reg_req`` around
its reset. The register map, the reset values and the other ports are
unchanged.

The three layouts are built again from the mended RTL (runs G14, G15 and
G16). Their abstracts are release 1.7's, byte for byte, so the outlines,
pins and supply straps are unchanged. Their netlists, parasitics and timing
models are new, and every scan chain changed (chain 16 now holds 70
``cfg_clk`` flops), so test patterns for all chains must be generated again
from the chain order written with each layout.

Changes in release 1.7
----------------------

Release 1.7 changes no layout. The RTL, the three layouts, their netlists,
abstracts and timing models are release 1.6's, byte for byte, and so are
the function, the ports and the register map. The design's bench gained a
random SMT phase at the wait bound's reset value and a check, in every
cycle of every run, that a replaying thread hands out only the ops of its
locked body in body order and in bundles of eight. The sign-off
configuration sets ``patience``. The mutant bar of sign-off stays open,
while the project proves each of its seven survivors equal at the ports
(*Azogues-UOQ*, section Open items).

Changes in release 1.6
----------------------

Release 1.6 adds the 900 MHz speed grade (900 MHz speed grade) and, beside
every layout's timing models, their reference arrivals (Hand-off views).
The standard outline and the compact derivative are release 1.5's, byte
for byte: their netlists, layouts, abstracts and timing models are
unchanged, and so are the function, the ports and the register map.

Changes in release 1.5
----------------------

Release 1.5 holds release 1.4's function in its RTL: the wait bound resets
to 7, and the register map, ports and behaviour are release 1.4's. The
standard outline is laid out again from that RTL, as a new base-layer
release with the same outline, pins and supply straps, so its abstract
(``views/uoq.lef``) is byte for byte release 1.4's. The netlist, the
spare clusters (54, all unused), the scan chains (Scan) and the timing
models are new, and test patterns must be generated again from the
delivered netlist. Against release 1.4's models the worst figure of each
port group moved by at most 25.8 ps (the hold of ``dec_slot`` at SS), within
the budgets (Timing model).

Changes in release 1.4
----------------------

Release 1.4 changes the reset value of ``SMT_WAIT_BOUND`` (address 6, bits
2:0) from 2 to 7 (Azogues-UOQ interface, Registers). Out of reset a core
that runs SMT with one thread replaying beside a thread decoded at one op a
cycle now gets 8 ops a cycle instead of 6.33, and the slower thread waits up
to 7 choices instead of 2 for a bundle, which lengthens the latency of its
ops (Azogues-UOQ interface, Latency and throughput). Software that wants
release 1.3's choice writes 2 to address 6 after each core reset. A thread alone, in either mode, still sees 4
cycles from decode to allocation.

The change was made in metal alone on the spare cells of release 1.3
(Azogues-UOQ specification, Fix of release 1.4). Every cell, fill included,
keeps its master and place, V4 and the layers above are unchanged, and the
abstract (``views/uoq.lef``) is byte for byte that of release 1.3, so the
parent's floorplan and routing stand. Two spares of cluster 36 are used:
``spare_36_ao22_0`` drives the data input of
``u_regs.wait_bound[0]$_SDFFE_PP0P_`` and ``spare_36_xnor2_0`` that of
``u_regs.wait_bound[2]$_SDFFE_PP0P_``, on the new nets
``fix_spare_36_ao22_0_Y`` and ``fix_spare_36_xnor2_0_Y``. The two flops keep
their names, whose suffix still reads as a reset to 0 although they now
reset to 1. Eight nets were rerouted on M2 to M4. The other 58 clusters are
complete and every logic cell lies within 18.0 um of one (run S9).

The scan chains, their order and their polarity are unchanged. The two
flops capture a new function, so the expected responses of test patterns
that capture into them must be generated again from the delivered netlist.

The netlist, the parasitics and the timing models were written again from
the fixed layout (run S9). No port's timing moved by more than 0.3 ps at any
corner (largest at SS, a setup arc of ``dec_slot``), and the models are
within the views' tolerance of release 1.3's.

Changes in release 1.3
----------------------

Release 1.3 is a new implementation of the same function as release 1.2,
with spare cells in its base layers for later fixes in metal alone
(Azogues-UOQ specification, Spare cells). The outline, the pins and their
order, the supplies and their straps, and the abstract (``views/uoq.lef``,
byte for byte that of release 1.2) are unchanged, so the parent's floorplan
and routing stand.

The 59 clusters of spare cells are named ``spare_<cluster>_<cell>``, with
the tie cells ``spare_<cluster>_tie_low`` and ``spare_<cluster>_tie_high``
on the nets ``spare_<cluster>_low`` and ``spare_<cluster>_high``. They are
1,062 instances in the netlist and DEF. The spare gates have tied inputs and
open outputs and are dont_touch. The 59 spare flops are clocked by
``core_clk`` and are scan flops in the chains, so every chain changed: the
chains now hold 445 or 446 flops on ``core_clk`` (table in Scan), and test
patterns for all of them must be generated again from the chain order
written with the layout. A later metal-only fix changes the netlist, the
parasitics and possibly the timing models, never the abstract.

The timing models were written again (run S8). Against release 1.2 (run S7)
the port groups moved as follows at SS. The typical and fast views moved in
the same direction. The parent should time against the models as
delivered.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - Release 1.2, min to max (ps)
     - Release 1.3, min to max (ps)
   * - ``alloc_*``
     - setup
     - 37.8 to 47.5
     - 26.9 to 33.1
   * - ``alloc_*``
     - hold
     - 202.0 to 227.5
     - 172.7 to 184.0
   * - ``alloc_*``
     - clock to output
     - 394.9 to 556.8
     - 384.0 to 536.0
   * - ``dec_*``
     - setup
     - -158.6 to 173.7
     - -122.2 to 226.8
   * - ``dec_*``
     - hold
     - 87.9 to 228.6
     - 67.4 to 194.8
   * - ``dec_*``
     - clock to output
     - 489.9 to 656.7
     - 490.0 to 635.7
   * - ``redirect_*``
     - setup
     - -94.5 to -56.7
     - -79.8 to -38.5
   * - ``reg_*``
     - setup
     - 113.0 to 321.8
     - 63.2 to 422.3

The largest setup time of the decode inputs rose by 53 ps, which sign-off
still finds inside the port budget of the specification's limits (run S8).
The register port's arcs are against the 10 ns ``cfg_clk``.

Changes in release 1.2
----------------------

Release 1.2 adds the register ``SMT_WAIT_BOUND`` (address 6, bits 2:0,
reset 2), which sets how many choices a thread that cannot fill a bundle may
wait under SMT (Azogues-UOQ interface, sections Registers and Read side).
At the reset value the block behaves as release 1.1. A core that runs SMT
with one thread replaying beside a slow one should write 7, which gives 8
ops a cycle in that case against 6.33, at the cost of up to 7 cycles of
waiting for the slower thread. Address 6 read 0 before and now reads the
field.

The change was made as an ECO on the routed layout of release 1.1, so the
outline, the pins and their order, the abstract (``views/uoq.lef``, equal
byte for byte), the supplies and the clock tree stay as they were. The ECO
added 104 cells and removed 22, and 9 new flops joined the chains: chain 9
grew to 447 flops and chain 10 to 444, whose output is now true where it
was inverted. Test patterns for these two chains must be generated again.

The timing models were written again (run S7). Against release 1.1 (run S6)
the arcs moved as follows at SS, TT and FF. Arcs not listed moved by less
than 3 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - Release 1.1 (ps)
     - Release 1.2 (ps)
   * - ``alloc_stall``
     - hold, worst
     - 186.3 / 136.3 / 107.5
     - 227.5 / 168.2 / 135.2
   * - ``alloc_stall``
     - setup, worst
     - 41.6 / 27.7 / 21.0
     - 47.5 / 32.8 / 25.9
   * - ``dec_power_down[1]``
     - clock to output, second arc
     - 588.9 / 418.4 / 318.9
     - 656.7 / 465.1 / 351.8

The stall now also reaches the six wait count flops, whose shortest path
sets the larger hold time. The clock-to-output arc of ``dec_power_down[1]``
moved in the model, while its worst path in the layout, timed with the
views' constraints, moved by 1.3 ps (366.6 to 367.9 ps from the clock edge
at SS). The parent should time against the models as delivered.

Known limitations
-----------------

* The block is not signed off. The sign-off of each of release 1.8's three
  layouts passes every check but the mutant bar (runs R9 and R10), which
  stays open: the design's bench catches 23 of 30 mutants over all
  modules, against the 85% needed, and 20 of 20 in control logic. The
  project proves each of the seven survivors equal at the ports, while
  neither of sign-off's own proofs of any survivor gives a verdict
  (*Azogues-UOQ*, section Open items).
* The SRAM macros have a typical-only timing view, derated by 10% at SS and
  FF, and no layout. Timing through them, the power and the drop figures are
  estimates, and the GDS holds an empty cell for each macro.
* The standard outline of release 1.8 holds 51,510 placed logic cells, the
  compact derivative 52,055 and the 900 MHz grade 52,619, against the
  48,000 planned; 832, 784 and 848 of them are spare cells (run R9).
* The 900 MHz grade has not been through a metal-only fix, and its SLVT
  cells are 19.97% of its logic cells against the 25% allowed (run R9;
  Azogues-UOQ design review, Listed weaknesses, W10 and W11).
* The weaknesses listed in the Azogues-UOQ design review, section Listed
  weaknesses, are logic that the block carries without use at its ports.

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/pnr/handoff/``, ``make handoff VARIANT=compact`` those of the
compact derivative into ``build/compact/pnr/handoff/``, and ``make handoff
VARIANT=900`` those of the 900 MHz grade into ``build/900/pnr/handoff/``.
The abstract and the three timing models of each layout are also
committed, in ``views/``, ``views/compact/`` and ``views/900/`` (``make
views``), and every sign-off holds them equal to the ones it has just
rebuilt. Beside each model, ``uoq_CORNER_reference.txt`` gives the clock
arrivals and input drivers that the port budgets count from (900 MHz speed
grade, Reference arrivals); it is written by the same run as the model.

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
       extracted and timed on its own from ``constraints/uoq_views.sdc``
       (the 900 MHz grade's from ``constraints/uoq_900_views.sdc``), which
       leaves out ``set_driving_cell`` because the parent times its own
       drivers into the pins
   * - Reference arrivals
     - ``uoq_slow_reference.txt``, ``uoq_typical_reference.txt``,
       ``uoq_fast_reference.txt``
     - For each corner, from the same run as its model: the mean clock
       arrival at the registers of each clock, the early and late arrival
       at the register nearest that mean, from which the port budgets
       count, and the delay and slew of the budgets' ``BUFx2`` driver into
       each input group, least and most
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
