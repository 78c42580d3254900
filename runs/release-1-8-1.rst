Release 1.8.1: integration notes of release 1.8
===============================================

Reason
------

Release 1.8 built all three layouts again from the mended RTL and replaced
their committed views, but the integration notes, which hand these layouts
to chip integration, still described the layouts of releases 1.5 and 1.6:

* The compact derivative's and the 900 MHz grade's registers, function,
  ports, reset values and constraints are given as those of the standard
  outline of release 1.5. Both are built from the RTL of release 1.8, whose
  register port takes a request only once ``reg_req`` is high at two
  ``cfg_clk`` edges in a row, so their accesses are one ``cfg_clk`` cycle
  longer than release 1.5's.
* The measured figures come from runs G11, G12, S8 and S11, whose layouts
  release 1.8 replaced: the clock insertion and skew, the port timing
  table "read from the models of the standard outline of release 1.5",
  though the committed models are release 1.8's, the grade's port timing
  against the standard and the margins of its model check, the power and
  the drop. The cell counts of the opening and of Known limitations and the
  grade's SLVT share are stated as the block's without a release.
* Known limitations says that a formal search proves three of the seven
  surviving mutants equal at the ports and that four stay undecided, while
  the README's Open items says that the project proves all seven equal at
  the ports and that sign-off's own proofs give no verdict.

The release gives in the integration notes the figures of release 1.8's
layouts and of its committed models, makes the two derivatives' function
that of the standard outline of the same release, and states the mutant
item once. The RTL, the flow, the constraints, the testbench, the three
layouts and the committed views are release 1.8's; no layout is built
anew for it.

Figures of release 1.8 on this machine (R10)
--------------------------------------------

``make signoff`` ran on a clean clone of b18c52e, the last commit of
release 1.8's records, with ``HOME`` unset, in 3,168 s (52.8 minutes) on
15 cores. It built the three layouts of release 1.8 and signed each off:
``uoq`` and ``uoq_compact`` SIGNOFF OPEN with 28 checks passed and
``uoq_900`` SIGNOFF OPEN with 29, the mutant row the only open item in
each (23 of 30, 76.7%, the same seven survivors; control logic 100%).
The record check passed in all three. Lock was not applicable, since the
clone has no lock folder beside it; the release runs check it. Every own
check passed,
``compare_views`` and the grade's ``check_view_budgets`` among them.

Every figure that R9 recorded came out equal: setup +28.4, +49.9 and
+27.0 ps, hold at FF +6.3, +2.8 and +7.8 ps, port skew 13.3, 17.5 and
18.9 ps, power 104.1, 104.1 and 113.6 mW, drop 0.97%, 0.95% and 1.26%,
51,510, 52,055 and 52,619 logic cells, SLVT 4.09%, 3.45% and 19.97%, and
the grade's least model margins +25.8 ps (stall setup) and +9.3 ps
(decode hold). The integration notes take from R10 the figures that R9's
record does not hold, read from sign-off's ``report.json`` of each
configuration:

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard outline
     - Compact derivative
     - 900 MHz grade
   * - ``core_clk`` mean arrival at SS / TT / FF
     - 300.8 / 218.6 / 172.2 ps
     - 279.2 / 201.5 / 157.6 ps
     - 279.4 / 202.2 / 159.2 ps
   * - ``cfg_clk`` mean arrival at SS / TT / FF
     - 134.8 / 96.6 / 75.2 ps
     - 131.9 / 94.1 / 73.0 ps
     - 131.4 / 90.3 / 67.7 ps
   * - Clock skew at SS
     - 25.7 ps
     - 32.8 ps
     - 32.1 ps
   * - Worst setup path at SS
     - ``alloc_stall`` to the read gate of bank 2
     - ``alloc_stall`` to the read gate of bank 0
     - ``alloc_stall`` to the bundle's gate of slot 6
   * - Macro power on the workload at TT
     - 86.8 mW
     - 86.8 mW
     - 93.7 mW
   * - Drop on ``VDD``, ``VSS``
     - 0.96%, 0.97%
     - 0.89%, 0.95%
     - 1.12%, 1.26%

The stall is the worst setup path of all three layouts. The README and
the specification had named a register-port crossing as the worst path of
release 1.8; both now name the stall.

The port timing of the notes is read by ``scripts/liberty_ports.py`` from
the committed models of release 1.8 (``views/``, ``views/compact/``,
``views/900/``), which R10's rebuilt check held equal to the ones it
built, and the reference arrivals from the committed reference files. The
models' mean ``core_clk`` arrival lies below sign-off's by 36.9, 34.8 and
36.3 ps at SS in the standard, the derivative and the grade.

While reading the models, the notes' statement that the scan ports carry
no arcs was found untrue: each ``scan_out`` bit has the clock-to-output
arcs of the last flop of its chain. The notes now say so. Each
``scan_in`` port reaches its chain's first flop through an ``HB4xp67``, as
the notes say, in all 17 chains of the standard's routed netlist.

Sign-off of the release commit (R11)
------------------------------------

``make signoff`` ran on a clean clone of the release commit 8978a7c with
``HOME`` unset, alone on 15 cores, in 3,581 s (59.7 minutes). It built the
three layouts and signed each off: ``uoq`` and ``uoq_compact`` SIGNOFF
OPEN with 28 checks passed and ``uoq_900`` with 29, the mutant row the
only open item in each, the record check and every own check passing.
Every figure of each configuration's ``report.json`` equals R10's, so the
integration notes' figures hold for the release commit.

``signoff run --release`` then ran on the same commit, one configuration
at a time, in R11's build: SIGNOFF FAIL on the mutant row alone in each
(23 of 30, 76.7%, the same seven survivors), every other check passing,
lock and record included: ``uoq`` in 985 s (29 passed), ``uoq_compact``
in 956 s (29 passed) and ``uoq_900`` in 907 s (30 passed). The mutant
rows, pending as faults of the sign-off command, were thus tried again
with the same result.

CI (``.ci/run``) ran alone on a clean clone of c6198b5, the commit of
these records before this paragraph, with ``HOME`` unset, and passed in
2,744 s (45.7 minutes).
