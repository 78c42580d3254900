Hold in shift mode and the routed result (B4 to B6)
===================================================

B4 routed with no overflow and no DRC violation and met setup at SS, but
shift-mode hold at FF failed by 16.3 ps, from ``scan_in[0]`` to the first
scan input of chain 0. The port's input budget counts from the mean clock
arrival, and that flop is clocked about 25 ps after the mean.

B5 read the shift constraints after the functional ones in the repair
session, to give the shift paths hold repair. The shift file's false paths
on the functional ports stayed in force, the stall path went untimed, and a
hold cell of 98 ps at SS stayed on it:

.. code-block:: text

   wns max -40.8
   tns max -181

That was reverted. B5b put an HB1xp67 delay cell behind each ``scan_in``
port and ran the router's repair on the extracted routes. Its 20 to 25 ps at
FF left shift hold at -12.9 ps. B6 used HB4xp67 behind each scan input, a
repair after routing with a 6 ps hold margin and ``scan_en`` left free, and
fill after routing.

.. list-table::
   :header-rows: 1

   * - B6, extracted parasitics, one session per mode and corner
     - Worst slack (ps)
   * - functional setup, SS
     - +34.4 (TNS 0)
   * - functional hold, FF
     - +10.6
   * - shift hold, SS
     - +37.6
   * - shift hold, FF
     - +12.4
   * - allocation stall to an SRAM read address, SS
     - +39.5

The core clock's mean arrival is 273 ps at SS and 155 ps at FF. Global
route overflow is 0 before and after repair, detailed routing leaves 0
violations, and the wiring check finds nothing. The block holds 57,775
instances without fill: 3,184 taps and end caps, 24 macros, 397 clock
buffers, 3,463 hold cells, 17 scan input delay cells and no SRAM delay
cell. SLVT cells are 1,467 of them (2.5%). The GDS has no shape on V7, M8,
V8 or M9, and each ``fakeregfile_32x46`` is an empty cell since the kit has
no layout for it. The estimate of static drop at the typical corner, with
5.4 mW a macro, was 1.29% on VDD and 1.06% on VSS. A flow SDC that left
``scan_en`` free and timed the scan ports for hold would make the delay
cells behind the scan inputs unnecessary; that was not tried.
