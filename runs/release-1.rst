Release 1.0 (R1)
================

Summary
-------

Release 1.0 is commit 97718f5. It hands the block to chip integration with
the views in ``views/`` and the integration notes. Closed for the release:
the outline frozen at 178.2 x 111.51 um, setup and hold in both modes at
SS, TT and FF, port budgets, the clock trees, the power grid and static
drop, DRC and LVS, equivalence, clock-domain crossings, the bench goals,
coverage, the committed views and the block's own checks. The mutant bar
stays open (see Release run), so the block is not signed off.

RTL freeze
----------

The RTL is frozen at the commit "Add the loop stream detector and set
LOOP_CANDIDATES to 4". From it the block synthesizes to 42,397 cells with 4
loop candidates (49,940 with 8) and places 51,426 cells without taps (54,634
instances with them, run S4). The outline of 178.2 x 111.51 um is frozen
with the RTL. It was derived once at 46% starting utilization at 1.6:1 and
is now an input of the floorplan. A later RTL change needs a reason from a
report, a review or a failing test, and continuous integration also runs
coverage.

Release run
-----------

R1 is release 1.0, built and judged from a fresh clone of its commit with an
empty home folder and an empty build folder. ``make signoff`` rebuilt the
flow from synthesis to GDS and the hand-off views in 15 minutes, and then
ran the whole sign-off and the block's own checks. ``signoff run
signoff/uoq.toml --release`` followed in 14 minutes on the same build.

.. code-block:: text

   make signoff:
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN uoq (not signed off): 29 passed; open: mutants;
   not applicable: frozen, antenna, levels, faults

   signoff run signoff/uoq.toml --release:
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL uoq (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, antenna, levels, faults

The release run holds every check to its bar with nothing open, so the
pending mutant item fails it. Every other check passed in both runs, and
the record check found the main figures within 2% of those of S4. The
block's own checks all passed: the floorplan and scan targets with the
frozen outline, the abstract, the GDS layers, the scan shift through all 17
chains, the four-state reset check and the SLVT share.

The mutant item stays open as a fault of the sign-off command's proof. The
same six mutants survive, and the project's proof shows rows 19 and 22
equal at the ports in every loop copy (*Formal search on the surviving
mutants*, F2), which would give 24 of 28 caught, 85.7%. Rows 1, 15, 17 and
21 remain undecided. The block is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4
     - R1
   * - setup slack, func, SS (no SRAM arc)
     - +36.3 ps
     - +36.3 ps
   * - hold slack, func and shift, FF
     - +3.3 ps, +6.8 ps
     - +3.3 ps, +6.8 ps
   * - placed cells without taps, instances without fill
     - 51,426, 54,634
     - 51,426, 54,634
   * - die
     - 178.2 x 111.51 um
     - 178.2 x 111.51 um
   * - power on the workload, SRAMs
     - 150.4 mW, 132.4 mW
     - 150.4 mW, 132.4 mW
   * - static drop, worst rail
     - 1.42%
     - 1.42%
   * - clock skew, port skew, slew at TT
     - 21.3 ps, 10.1 ps, 31.5 ps
     - 21.3 ps, 10.1 ps, 31.5 ps
   * - lines and branches covered
     - 99.8%, 98.8%
     - 99.8%, 98.8%
   * - mutants caught, all and control
     - 24 of 30, 20 of 20
     - 24 of 30, 20 of 20
   * - bench: stream, replay, latency, SMT mixed
     - 8.0, 8.0, 4, 6.33
     - 8.0, 8.0, 4, 6.33
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0, 0

R1 repeats S4 exactly, since the flow runs at fixed thread counts. Not
judged: antenna rules (the kit has none), hardened levels and frozen views
(there are none). The DRC deck ran on 44 of the die's 216 windows. Power,
drop and the timing of paths through the SRAMs rest on its typical-only
view and stated power, so they are estimates.
