First placement and global route (P1, P2)
=========================================

The first full-size netlist, with ``LOOP_CANDIDATES`` at 8, was taken
through the floorplan, scan swap, placement, chain stitching and a probe of
global routing. Two runs on slightly different RTL of the same day decided
the next steps.

P1 placed 67,466 instances and met the placement goal (WNS no worse than
-62 ps) only after setup repair was added to the place stage. Without it,
the worst path was -97 ps, on a parity adder chain into an SRAM data input.
One tie-high net drove all 1,128 ``ren_in`` and ``wmask_in`` pins of the
macros, and repair put 1,127 buffers behind it.

The probe of global routing overflowed by 573 tracks, mostly horizontal:

.. list-table::
   :header-rows: 1

   * - Layer
     - Overflow (tracks)
   * - M4
     - 339
   * - M6
     - 113
   * - M2
     - 99
   * - other
     - 22

388 of the 573 tracks lay in the south band (y below 20 um, x from 60 to
120 um), where the read crossbar meets the allocation pins, and 1.6% of the
die was above capacity. The picture ``first-congestion.png`` is the
congestion map estimated from P2's placement. Its vertical stripes every
10.8 um lie under the M5 straps, and the band along the south edge runs
hot. The congestion fixes are in *Congestion (A0
to A6)*.

P2 timed the placed design at SS with ideal clocks, scan flops, clock gates,
5% derates and the uncertainty in. The worst path was the allocation stall:

.. code-block:: text

   Startpoint: alloc_stall (input port clocked by core_clk)
   Endpoint: g_bank[6].u_bank.g_word[0].u_sram.u_macro
                   810.00  810.00 ^ input external delay
      ...  31.33  865.44 ^ input8154/Y (BUFx6f_ASAP7_75t_L)
      ...  43.46  923.21 v remap11436/Y (OA21x2_ASAP7_75t_L)
      ...  40.46  998.73 v _089181_/Y (AO332x1_ASAP7_75t_SL)
      ...  34.59 1033.32 v _089295_/Y (AO221x1_ASAP7_75t_SL)
      ...  50.72 1084.04 v _089296_/Y (AO331x2_ASAP7_75t_SL)
                  12.35 1171.09 v .../raddr_in[4] (fakeregfile_32x46)
                         -6.09   slack (VIOLATED)

Synthesis had folded the stall's row multiplexer into the thread-choice
logic, so four gates followed the stall instead of one. The RTL fix is in
*The allocation stall's final choice (P3)*.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - synthesized cells
     - not recorded
     - 53,620
   * - placed instances
     - 67,466
     - 60,990
   * - WNS at placement (ps)
     - -20.1
     - -6.1
   * - TNS at placement (ps)
     - -323.8
     - -9.0
   * - WNS at global route (ps)
     - -30.6
     - not read
   * - overflow (tracks)
     - 573
     - not read

Hold was not timed in these runs, and no clock tree was built.
