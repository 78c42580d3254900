Release 1.6: 900 MHz speed grade
================================

Reason
------

The product's faster bin runs the core clock at 900 MHz (1.111 ns) and
needs the block in the same slot of the floorplan, with the same pins. The
standard outline of release 1.5 has +46.8 ps of setup slack at SS on the
stall's path to the bundle's gate of slot 0 (runs S10 and R6, repeated by a
clean-checkout ``make signoff`` of 0d4118a), so its highest clock is about
831 MHz. The routed 800 MHz layout timed at the grade's constraints (run N0)
misses at 664 endpoints in 18 classes by up to 67.6 ps, and its SLVT cells
are 4.3% of the instances against 25% allowed. The grade's budgets are the
locked limits of ``signoff/uoq_900.limits.toml``: core_clk at 1.111 ns,
every functional port budget at its share of the 800 MHz period rounded up
to the next picosecond, the register and scan ports at 5 ns. Every other
target stands, and power must stay at or under 135 mW on the workload at
900 MHz, release 1.1's 120 mW at the same energy a cycle. The testbench is
release 1.4's, as locked, the RTL is frozen, and the 800 MHz standard
outline and the compact derivative stay as released.

This reason was committed to the README and this record after the first
commits of the release's constraints, plan and flow (4237d21 to fddd76e),
not ahead of them as the project's practice asks; the locked limits were
copied first (ed4186a).

Plan and review
---------------

The plan was written in the specification (900 MHz speed grade) from an
analysis of the routed 800 MHz layout at the grade's constraints (N0) and
the first two trials (N1, N2), and reviewed by one reviewer who had no part
in it, given the requirements, the plan, both grades' locked limits, the
constraints and the reports of N0. Eleven findings (design review, 900 MHz
speed grade, GR1 to GR11) changed the plan, the check of the timing models
and the grade's sign-off configuration. The two that moved figures were
the stall's window at the banks' read gates (GR1), which SLVT gates alone
were counted to close with about +2 ps, and the clock arrival from which
the port budgets count (GR2, GR4).

Constraints and flow
--------------------

``constraints/uoq_grades.sdc`` holds the period and the port budgets of
both grades, and the grade's mode files (``uoq_900_func.sdc``,
``uoq_900_shift.sdc``, ``uoq_900_views.sdc``) name the grade and read the
block's. With the constraints so arranged, the 800 MHz synthesis netlist
and routed DEF came out byte for byte as before. The flow takes
``VARIANT`` (``standard``, ``compact`` or ``900``) in place of
``OUTLINE``; the grade has its own settings file, which frees SLVT cells
for setup repair and draws the 17 clock gates that the stall enables in
SLVT, its own synthesis at 1.111 ns and its own build folder
(``build/900/``). After every change of the flow the standard and compact
routed DEFs were compared with those built before it, and were equal.

Trials
------

Each trial was judged at placement and after the clock tree, with scan,
the clock gates, OCV and the uncertainty in the timing. N1 was within 5%
of the period after the tree but was not routed, since its misses all lay
on the stall's ends, whose cause (the gates' enable setup and clock
arrival) the next trial addressed; N2 was routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS (ps)
     - What it showed
   * - N0
     - None: the routed 800 MHz standard layout of release 1.5 timed at the
       grade's constraints (``make path_classes``)
     - -67.6, 664 endpoints in 18 classes
     - Most misses start at ``u_input.group_thread``, whose fan-out passes
       five buffer stages before 25 to 30 levels of logic; the stall
       misses the gate of slot 0 by 2.2 ps and the banks' read gates by up
       to 0.2 ps; SLVT is 4.3% of the instances
   * - N1
     - The grade's own synthesis at 1.111 ns (3 ps inside the period by its
       layout estimate, 7.36% SLVT, 7,990.8 um2) and SLVT freed in setup
       repair
     - 0.0 at placement (11.5% SLVT); -20.1 after the tree
     - Every register path met after the tree; the stall alone missed, at
       the banks' read gates (-20.1, -18.7, -15.9, -15.1) and the slot
       gates (-3.0, -2.5). 782 hold cells after the tree against 617 at
       800 MHz
   * - N2
     - N1 with the 17 stall gates in SLVT (GR1)
     - +25.9 after the tree; +32.9 routed in the flow's timing
     - 16.7% SLVT after the tree; hold at FF +8.31 ps functional and
       +9.72 ps shift in the flow's timing; every register class at +55.8
       ps or more (``u_entry_state.boundary`` +68.5 ps); routed, chosen

N2 is the grade's layout. Its global route left one track over capacity after the first
route and none after repair, and no ECO was needed, since the routed layout met every check at the first
sign-off (G13).

Worst paths by class
--------------------

Setup slack at SS in the functional mode by end class, in ps, on the
routed 800 MHz layout timed at 1.111 ns (N0) and on the grade's routed
layout at its own constraints (``make path_classes VARIANT=900``, run
S11's build), both in the flow's timing.

.. list-table::
   :header-rows: 1

   * - End class
     - Endpoints below 0 (N0)
     - Worst, N0
     - Start, N0
     - Worst, grade
     - Start, grade
   * - ``u_entry_state.boundary``
     - 256
     - -67.6
     - ``u_input.group_thread``
     - +68.5
     - ``u_input.group_thread``
   * - ``u_regs.inject_armed``
     - 1
     - -63.6
     - ``u_input.group_thread``
     - +80.2
     - ``u_input.group_thread``
   * - ``u_lsd.count_q``
     - 32
     - -62.8
     - ``u_input.group_thread``
     - +61.7
     - ``u_input.group_thread``
   * - enables of the banks' SRAM read gates
     - 6
     - -61.3
     - ``u_read_ctrl.state``
     - +32.9
     - ``alloc_stall``
   * - ``u_read_ctrl.state``
     - 5
     - -59.2
     - ``u_read_ctrl.state``
     - +55.8
     - ``alloc_stall``
   * - ``u_entry_state.valid``
     - 249
     - -48.0
     - ``u_input.group_thread``
     - +61.0
     - ``u_input.group_thread``
   * - ``u_ring_ctrl`` length, lock base, lock offset, locked, ready
     - 39
     - -44.8
     - ``u_input.group_thread``
     - +63.2 (lock base)
     - ``u_input.group_thread``
   * - ``u_lsd`` lengths, captured, older, ops since
     - 50
     - -31.7
     - ``u_input.group_thread``
     - +76.9 (captured)
     - ``u_input.group_thread``
   * - ``u_bundle.held_status``
     - 22
     - -27.4
     - SRAM read data
     - +85.8
     - SRAM read data
   * - SRAM inputs
     - 3
     - -12.4
     - ``u_ring_ctrl.lock_base``
     - +79.8
     - ``u_read_ctrl.state``
   * - enables of the bundle's slot gates
     - 1
     - -2.2
     - ``alloc_stall``
     - +52.3
     - ``alloc_stall``

N0 missed at 18 classes; the eleven above hold all but a few of its 664
endpoints, and the specification (900 MHz speed grade, Paths at 1.111 ns on
the 800 MHz layout) lists them. On the grade's layout 778 endpoints in 25
classes have less than 100 ps, none less than +32.9 ps. The stall's ends
now lead, all above the target of +15 ps: the banks' read gates (+32.9),
the read control (+51.3 to +55.8) and the slot gates (+52.3). Every
register class from ``u_input.group_thread`` has at least +61.0 ps, and
``u_entry_state.boundary``, the worst of N0, +68.5 ps with all 31 levels in
SLVT. Sign-off reads the stall's worst end 5.2 ps better than the flow
(+38.1 ps at the read gate of bank 5).

Sign-off
--------

G13 was the first whole sign-off of the grade, from the working tree,
before its configuration held the pins frozen against the standard and
before its power run took the workload at 1.111 ns. It passed every check
but the mutant check and the record check, which needed the grade's rows;
frozen and power then passed in runs of their own (``--only``).

S11, from a clean checkout of f5baed3 with an empty ``HOME``, ran ``make
signoff`` with ``--record``: the three layouts from synthesis to GDS,
each sign-off and each layout's own checks, in 121 minutes on a new
machine of 15 cores while CI ran beside it for 98 of them (S10 took 20
minutes for two outlines on the earlier machine, alone). Each sign-off
run took 31 to 35 minutes, most of it in the timing audit.

Every check of the three configurations passed but the mutant check,
whose figure is the standard's (23 of 30, pending as a fault of the
command), and the record check, which has nothing to compare in a
``--record`` run. The 800 MHz layouts repeated run S10's figures::

    SIGNOFF OPEN uoq (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN uoq_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN uoq_900 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

Excerpts of the grade's sign-off (``report.json``) and own checks::

    setup/func/SS   0.038147 ns (at least 0), alloc_stall to g_bank[5].u_bank.u_read_gate.u_cell/ENA
    hold/func/FF    0.007361 ns (at least 0), dec_slot[600] to u_input.g_slot[4].held[40]$_DFF_P_/D
    hold/shift/SS   0.02956 ns (at least 0), u_bundle.g_slot[6].held[138]$_DFF_P_/QN to u_bundle.g_slot[6].held[143]$_DFF_P_/SI
    PASS  frozen       4 of 4 items passed, 375 s
    PASS  rebuilt      4 of 4 items passed, 13 s
    PASS utilization: starting 46.10 % in the standard core (46 +/- 1), placed 52.74 %, core 171.288 x 107.190 um
    PASS scan chains: 17 chains, core_clk 444 to 445 flops, cfg_clk 69, no clock mixed, none of 5 synchronizer first stages at an end
    PASS slvt share of logic: 11101 of 52302 logic cells, 21.22 % (at most 25 %)
    PASS spare share: 832 of 52302 placed logic cells, 1.59 % (1 to 2 %)
    PASS spare reach: 51342 logic cells, at most 18.0 um from a complete cluster (input7027)
    PASS view budgets: every functional port group of build/900/pnr/handoff within its budget at SS and FF
    PASS abstract: build/900/pnr/handoff/uoq.lef equals views/uoq.lef

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard (S11)
     - Compact (S11)
     - 900 MHz grade (S11)
   * - Setup at SS, functional
     - +48.8 ps
     - +36.3 ps
     - +38.1 ps at 1,111 ps
   * - Hold at FF, functional and shift
     - +8.3 ps, +9.3 ps
     - +8.3 ps, +8.3 ps
     - +7.4 ps, +8.6 ps
   * - Clock skew, skew at the port registers
     - 32.0 ps, 16.3 ps
     - 24.0 ps, 13.7 ps
     - 21.5 ps, 11.7 ps
   * - ``core_clk`` mean insertion at SS / TT / FF
     - 287 / 208 / 163 ps
     - 288 / 208 / 163 ps
     - 285 / 207 / 163 ps
   * - Power on the workload at TT
     - 104.7 mW
     - 104.6 mW
     - 114.3 mW (leakage 3.2, macros 94.2)
   * - Static drop, worst rail
     - 1.13%
     - 0.97%
     - 1.17%
   * - Standard-cell area
     - 7,385 um2
     - 7,327 um2
     - 7,431 um2
   * - Placed logic cells
     - 51,649
     - 51,382
     - 52,302
   * - SLVT share of logic cells
     - 4.32%
     - 4.42%
     - 21.22%
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass, pass

``runs/signoff.csv`` now holds the grade's figures beside the two
outlines'. The grade's sign-off notes that the design's flow SDC
(``design.json``) names the 800 MHz constraints, which the grade's modes
do not list; the grade's flow reads its own (``constraints/uoq_900_func.sdc``),
and its modes are those of its configuration.

.. image:: 900-route.png
   :width: 600
   :alt: routed layout of the 900 MHz grade

The routed grade (``runs/900-route.png``, run S11); its placed floorplan
is ``runs/900-floorplan.png``.

Views
-----

``make views`` renewed the views of all three layouts (6e7b1de). It wrote
the grade's abstract, models and reference arrivals into ``views/900/`` and
the reference arrivals of the other two beside their models; the abstracts
and models of the standard outline and the compact derivative came out
byte for byte as released in 1.5 (``git diff 7c492ec`` on them is empty),
since neither the RTL nor their flow changed. In S11's clean build every
file of the three hand-offs that ``views/`` holds, the reference arrivals
included, equals the committed one byte for byte, and sign-off's rebuilt
check passed on each configuration.

Release run
-----------

R7 is a clean checkout of the release commit af9e57f with an empty
``HOME``. ``make signoff`` took the three layouts from synthesis to GDS and
signed off each in 118.9 minutes, with CI beside it for most of them, and
``signoff run signoff/uoq_900.toml --release`` then judged the grade
against the release bars in 32.6 minutes::

    SIGNOFF OPEN uoq (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN uoq_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN uoq_900 (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
    FAIL  mutants      1 of 2 items passed, 932 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL uoq_900 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

The record check passed in all three runs of ``make signoff``, so R7
repeats S11's figures within 2%, and every own check passed, the grade's
``check_view_budgets`` and ``abstract_equal`` among them. The release run
fails on the mutant bar alone (76.7%, control logic 100%), as in releases
1.0 to 1.5.

Continuous integration
----------------------

``.ci/run`` (``make test``) on a clean clone of f5baed3 with an empty
``HOME`` passed in 98.4 minutes, while S11 ran beside it on the same 15
cores, and on a clean clone of the release commit af9e57f in 92.3 minutes,
while R7 ran beside it: the three layouts' flows, the fix stage on its
test patch, sign-off's partial runs on the standard, the fix, the
derivative and the grade, the early runs, and every own check with its bad
input, the grade's ``check_view_budgets``, ``abstract_equal`` and
``gate_vt`` stop among them. Both runs are well inside CI's limit of 180
minutes but far above the 24 minutes of release 1.5's CI on the earlier
machine, alone; the time of a CI run alone on this machine was not taken.

Plan against measured
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (estimate)
     - Measured
   * - Setup at SS, worst
     - at least +15 ps at every stall end
     - +38.1 ps (the stall to the SRAM read gate of bank 5) (S11)
   * - Hold at FF, functional and shift
     - about +8 ps
     - +7.4 ps, +8.6 ps (S11)
   * - SLVT share of logic cells
     - 12% to 22%
     - 21.22% (19.30% of all placed instances) (S11, own check)
   * - Power on the workload at TT
     - 118 to 121 mW
     - 114.3 mW (S11)
   * - Static drop
     - about 1.3%
     - 1.17% (S11)
   * - Placed logic cells
     - about 52,000
     - 52,302 logic cells (S11)
   * - ``core_clk`` mean insertion at SS
     - within a few ps of the standard's
     - 285 / 207 / 163 ps (S11)

The power came below the estimate: the estimate scaled the whole of the
800 MHz power but the macros' leakage by the clock, while the 24 mW that the limits add for the macros (1.0 mW each) does not
depend on the clock: (104.7 - 3.1 - 24) x 1.125 + 3.1 + 24 = 114.4 mW, against
114.3 mW measured.

Not checked
-----------

* No metal-only fix or functional ECO was run on the grade.
* Continuous integration runs the grade's flow with sign-off's lock, bench,
  placement, frozen, power and goal checks and the own checks, but not its
  timing, DRC or LVS, which ``make signoff`` runs (S11).
* ``check_view_budgets`` reads the models' tables at one point each; it
  does not time the parent, and its margins differ from sign-off's by a
  few ps (Open items in the README).
* The cause of the 36 ps between the models' own clock insertion and
  sign-off's at SS, which both grades share, was not traced.
* Timing through the SRAMs, power and drop rest on the SRAM's typical-only
  view and stated power, so those figures are estimates.
