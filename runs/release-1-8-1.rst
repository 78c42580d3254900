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
