Release 1.5: compact derivative
===============================

Reason
------

The review of release 1.4 (runs S9 and R5, repeated from a clean checkout
of 758bdec with the same figures) found the block's outline looser than its
design needs. The die is 178.2 x 111.51 um (19,871 um2). The clock tree
stage reports 9,932 um2 of design area, 54% of the core, of which the 24
macros take 2,451 um2, and nearly all logic sits in the centre between the
inner macro columns, 127.5 um wide over the full core height. The placed
utilization is 53.16%, and the routed block has no overflow and +48.1 ps of
setup slack at SS. The crossbars' horizontal wires count against the tracks
of the core's height (specification, Horizontal tracks), which a narrower
die of the same height keeps, while their length shrinks with the width.

The product places 96 copies of the block on each die. A derivative whose
die is at most 17,000 um2 at release 1.4's height of 111.51 um, so at most
152.4 um wide, saves at least 2,870 um2 a copy, about 0.28 mm2 a die. Its
long edges stay north and south and every pin stays on the same edge and
layer and in the same order as in release 1.4. The standard outline's
46% starting utilization and 1.6:1 aspect cannot hold at that size, so the
derivative departs from them by design. Every other target stands.

Release 1.4's change lived as patches on release 1.3's RTL and testbench.
A derivative is a new set of masks, so it is built from RTL that holds the
change: the patches are folded into ``rtl/`` and ``tb/``, and ``tb/``
equals the locked testbench, which is release 1.4's.

Plan and review
---------------

The plan was written in the specification (Compact derivative) from the
trials below and reviewed by one reviewer who had no part in it, given the
requirements, the plan, the settings and the reports of the routed
derivative. Fourteen findings (design review, Compact derivative, K1 to
K14) changed the plan, the grid, the spare-cell stage and the checks. The
three major ones were the stall's margin (budgeted from ideal-clock flops
instead of the routed gate enables), the drop in the logic (1.86% in the
flow's estimate with 11 M7 pairs over the centre), and which netlist the
derivative is built from.

Fold of release 1.4
-------------------

``eco/rtl.patch`` and ``eco/tb.patch`` were applied to ``rtl/`` and
``tb/`` and removed, so ``tb/`` equals the locked testbench
(``signoff lock``: LOCK PASS) and both outlines are synthesized from RTL
whose wait bound resets to 7. The standard outline was laid out again from
it. Its abstract is byte for byte release 1.4's, while its netlist, timing
models, spare clusters and chains are new.

The metal-only fix stage is tested on a patch of its own. The reverse of
release 1.4's change stops the stage on the rebuilt layout: the old inputs
of ``u_regs.wait_bound[0]`` and ``[2]`` (and ``[1]``) carry wiring on M5,
which a fix on M2 to M4 would have to remove. The mapper had reported this
as a missing gate, because it left the old input out of its candidates,
and now names the wiring::

    spare_map: u_regs.wait_bound[0]$_SDFFE_PP1P_/D: its old input _26312_, which the fix reroutes, has wiring on M5, above M4

Three other reset values of the register block map within M1 to M4
(``threshold``, ``length_limit``, ``parity_check_enable``), and the test
patch changes two of them, one bit set and one cleared at reset. The stage
makes it with ``spare_25_ao22_0`` and ``spare_25_xnor2_0``, no cell added,
removed, moved or resized and seven nets rerouted, and the spare check
passes with the spares used (53 of 54 clusters complete, 18.0 um).

Floorplan trials
----------------

Every trial ran the flow from the floorplan to the global route after
repair, which must leave no overflow before detailed routing starts. The
derivative keeps the standard's four macro columns; what changed from
trial to trial is listed with the cause that the previous one showed.
Overflow is in tracks over the held-back capacity after the first global
route and after repair, setup is the flow's worst slack at the first global
route, and drop is the flow's estimate at TT on VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup (ps)
     - Drop
     - What it showed
   * - K1
     - Standard arrangement, channels 5.4 um, east margin 3.456 um, target
       density 0.70
     - 73, 31
     - -4.0
     - not run
     - Horizontal congestion at two M5 strap columns in the read side's
       south-west, M4 at 68% of its capacity
   * - K2
     - Channels 4.32 um, since the escapes need only a few M5 columns and
       K1 showed no overflow in the channels
     - 24, 18
     - +2.7
     - 1.64%, 1.34%
     - Overflow still at the same strap columns
   * - K3
     - M5 straps every 10.8 um, half the via stacks
     - 4, 1
     - -14.0
     - 2.77%, 3.00%
     - Rejected: drop over the limit in the estimate
   * - K4
     - M5 back at 5.4 um, east margin 1.08 um (no pins there), 2.4 um more
       centre
     - 16, 5
     - +9.5
     - 1.22%, 1.08%
     - Overflow at x = 51.9 um only, a strap pair across a boundary of the
       router's 0.57 um grid
   * - K5
     - Target density 0.64, just above the centre's 61%, as in the
       standard outline
     - 13, 6
     - +12.0
     - not run
     - 0.0% of the die over 100%, the same boundary left
   * - K6
     - 15% of M4 and M6 held back instead of a fifth
     - 9, 6
     - +11.6
     - not run
     - No gain, not kept
   * - K7
     - M5 straps every 5.7 um, ten grid cells, each pair inside one cell
     - 2, 1
     - -1.9
     - not run
     - One edge left, inside a strap cell at x = 55.3 um
   * - K8
     - The global route after repair gets the first route's rounds
     - 2, 1
     - -1.9
     - not run
     - No change in this placement, kept for both outlines
   * - K9
     - Routability target 0.7 (0.8 in the standard), since the horizontal
       layers are fuller
     - 1, 0
     - -8.3
     - 1.86%, 1.86%
     - Routed with no violation, setup +13.3 ps and hold +2.4 ps in the
       flow; the drop's worst instances in the logic (review finding K2)
   * - K10
     - 12 M7 pairs over the centre in place of 11
     - 4, 2
     - +6.2
     - 1.31%, 1.34%
     - Drop mended, one edge of overflow left
   * - K11
     - M5 every 6.84 um with 12 M7 pairs
     - 7, 0
     - +10.9
     - 1.90%, 2.29%
     - Routed, but the drop rose again
   * - K12
     - M5 every 6.84 um with 14 M7 pairs
     - 0, 0
     - +8.1
     - 1.93%, 2.11%
     - Routed; sign-off's ir check gave 1.43% (power 104.6 mW)
   * - K13
     - M5 every 5.7 um, 12 M7 pairs, spare clusters pruned (46 in place of
       54)
     - 7, 0
     - +3.7
     - 1.35%, 1.38%
     - Routed with no violation, setup +24.7 ps and hold +2.7 ps in the
       flow; chosen

K10 and K11 placed the spare cells with an unfinished form of the pruning
pass, so their cluster counts (54 and 48) differ from K12's and K13's 46.
The trials' layouts are deterministic at the pinned thread counts: K9 and
K13 were each built twice and gave the same DEF. The placement picture of
K1 showed the hot spots of the placement's own congestion estimate in the
north-west, away from where the global route overflowed, which is why the
trials followed the global route's reports rather than the placement's map.

Spare clusters
--------------

Rebuilt from the folded RTL, the standard outline laid 66 clusters (32 on
the lattice, 20 dense, 14 for coverage), 1,056 spare cells of 52,682 placed
logic cells, and the spare check failed::

    FAIL spare share: 1056 of 52682 placed logic cells, 2.00 % (1 to 2 %)

Which points the coverage pass adds depends on where the lattice points
land once moved to usable spots, so clusters piled up. A pass after the
coverage pass now drops every point whose samples all keep another point
within their reach. It pruned 12 points in the standard outline and 8 in
the derivative.

.. list-table::
   :header-rows: 1

   * - Outline
     - Before pruning
     - Laid
     - Share
     - Reach
   * - Standard
     - 66 (32, 20, 14)
     - 54 (24, 16, 14)
     - 864 of 51,649, 1.67%
     - 18.0 um
   * - Compact
     - 54 (28, 15, 11)
     - 46 (21, 14, 11)
     - 736 of 51,382, 1.43%
     - 18.1 um

Own checks for a second outline
-------------------------------

The floorplan check judges the outline being built from its settings, the
abstract check takes the die from them, and ``compare_views`` compares the
derivative's timing models with the standard's by port group. Comparing
every table entry at the tables' worst corner first failed thousands of
entries, and so did a comparison of the committed models of release 1.4
with a rebuild of the same outline (up to 188 ps on ``reg_rdata``), since
each layout buffers its ports differently. The check therefore reads the
models at the integration's point (10 ps, 5 fF) and judges each group's
worst figure in the direction that costs the parent. Each check fails on
its bad input: ``check_floorplan_compact_bad`` (the derivative's placement
on the standard's die, and judged with the standard's settings),
``check_lef_compact_bad`` (a pin moved, and the standard's size),
``compare_views_bad`` (``redirect_thread`` removed and ``alloc_stall``'s
setup raised by 50 ps)::

    FAIL views slow: alloc_stall core_clk worst setup +50.00 ps, tolerance 25.0 ps; pin redirect_thread missing in raised; ...

Sign-off
--------

G11 and G12 are the first whole sign-offs of the derivative and of the
rebuilt standard outline, from the working tree (``make signoff_outline``).
Both passed every check but the mutant check and the record check, which
needed the derivative's rows in ``runs/signoff.csv`` and the standard's new
figures. Sign-off's proof of mutant row 20 ended in time in G12 (24 of 30)
and undecided in G11 (23 of 30).

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard (G12)
     - Compact (G11)
   * - Setup at SS, functional
     - +48.8 ps
     - +36.3 ps
   * - Hold at FF, functional and shift
     - +8.3 ps, +9.3 ps
     - +8.3 ps, +8.3 ps
   * - Clock skew, skew at the port registers
     - 32.0 ps, 16.3 ps
     - 24.0 ps, 13.7 ps
   * - ``core_clk`` insertion at SS
     - 287 ps
     - 288 ps
   * - Power on the workload
     - 104.7 mW
     - 104.6 mW
   * - Static drop, worst rail
     - 1.13%
     - 0.97%
   * - Die area
     - 19,871.1 um2
     - 16,992.8 um2
   * - Standard-cell area
     - 7,385 um2
     - 7,327 um2
   * - Placed logic cells
     - 51,649
     - 51,382
   * - DRC, LVS
     - pass, pass
     - pass, pass

S10, from a clean checkout of d2cdef7 with an empty ``HOME``, ran ``make
signoff`` with ``--record`` in 20 minutes: both outlines from synthesis to
GDS, each sign-off and each outline's own checks. Both end in SIGNOFF OPEN
with the mutant check the only open item, and every own check passed. Its
figures equal G11's and G12's, but for the mutant check, whose proof of row
20 ended in time this time for the derivative (24 of 30) and not for the
standard (23 of 30)::

    SIGNOFF OPEN uoq (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN uoq_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` now holds both outlines' figures from S10. The rows of
``uoq_fix`` were removed, since that configuration now judges only the fix
stage's test patch, with frozen, equivalence and placement alone.

Excerpts of the derivative's own checks in S10::

    PASS outline: compact die {0.000 0.000 152.388 111.510} (settings {0 0 152.388 111.51}), ..., 16993 um2, height 111.51 um, width at most 152.4 um, area at most 17000 um2
    PASS utilization: starting 53.20 % in the compact core (53 +/- 1), placed 60.64 %, core 147.852 x 107.190 um
    PASS macros: 24 macros of fakeregfile_32x46, 12 west, columns of 6 6 6 6 at the core edges, channels 4.342 and 4.342 um (settings 4.32), centre 114.826 um
    PASS lef slot order: slot 0 west, ascending east, bus-level pins between the middle slots (dec_slot from 21.132 to 133.644 um, alloc_slot from 21.084 to 133.692 um)
    PASS spare share: 736 of 51382 placed logic cells, 1.43 % (1 to 2 %)
    PASS spare reach: 50530 logic cells, at most 18.1 um from a complete cluster (output7086)
    PASS slvt share of logic: 2271 of 51382 logic cells, 4.42 % (at most 25 %)
    PASS views slow: every group within 2% of the clock period in the costly direction and 1.0 fF more on an input; 11 groups, 15 figures judged, ...

Release run
-----------

R6 is a clean checkout of the release commit 7c492ec with an empty
``HOME``. ``make signoff`` took both outlines from synthesis to GDS and
signed off each (35 minutes with the release run), and ``signoff run
signoff/uoq_compact.toml --release`` judged the derivative against the
release bars::

    SIGNOFF OPEN uoq (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN uoq_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    FAIL  mutants      1 of 2 items passed, 351 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL uoq_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The record check passed in both runs of ``make signoff``, so R6 repeats
S10's figures within 2%. The release run fails on the mutant bar alone
(76.7%, control logic 100%), as in releases 1.0 to 1.4.

Continuous integration
----------------------

``.ci/run`` (``make test``) on a clean clone of f131664 with an empty
``HOME`` passed the standard outline's and the fix stage's tests and
failed at ``compare_views`` for the derivative, whose timing models no
earlier target had built::

    FAIL views slow: no compact view build/compact/pnr/handoff/uoq_slow.lib

The target now depends on the outline's own models. On a clean clone of
17afcf4 the whole test passed in 24.0 minutes: both outlines' flows, the
fix stage on its test patch, sign-off's partial runs on the standard, the
fix and the derivative, both early runs, and every own check with its bad
input.

Plan against measured
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (estimate)
     - Measured
   * - Die
     - 152.388 x 111.51 um, 16,992.8 um2
     - 16,992.8 um2 (S10)
   * - Starting utilization
     - 53.2%
     - 53.20% (S10, floorplan check)
   * - Standard cells after the clock tree, density over the centre
     - 7,481 um2, 62% (from the standard's 9,932 um2)
     - 7,338 um2, 61% (K13)
   * - Standard-cell area, routed
     - -
     - 7,327 um2 against the standard's 7,385 um2 (S10)
   * - South pins a track
     - 0.51, each with a free track beside it (wrong, K11)
     - 54 adjacent pairs, routed clean (S10)
   * - Spare clusters
     - 54, and 66 in the standard
     - 46 and 54 after pruning (S10)
   * - Stall at SS
     - 82 ps at placement, ideal clocks (wrong basis, K1)
     - 36.3 ps (S10)
   * - Static drop
     - near the standard's 1.15% (wrong for 11 pairs, K2)
     - 0.97% with 12 pairs (S10)
   * - Power on the workload
     - the standard's
     - 104.6 mW against 104.7 mW (S10)

Not checked
-----------

* The metal-only fix stage has not been run on the derivative. Its test
  runs on the standard outline.
* No boundary DRC of two abutted copies of the derivative was run. The
  abstract check confirms that no pin lies on the east edge and that the
  obstructions stay within the outline.
* Continuous integration runs the derivative's flow with sign-off's lock,
  bench, placement, power and goal checks and the own checks, but not its
  timing, DRC or LVS, which ``make signoff`` runs (S10).
* The placement's own congestion map showed its hot spots away from where
  the global route overflowed in K1 to K8. The cause of that difference
  was not traced.
* Timing through the SRAMs, power and drop rest on the SRAM's
  typical-only view and stated power, so they are estimates in both
  outlines.
