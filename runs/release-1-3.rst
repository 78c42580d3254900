Release 1.3: spare cells in a base-layer revision
=================================================

Reason
------

Release 1.2 was a functional ECO on the routed layout of release 1.1. Its
ECO stage report (run S7) shows what such a fix costs:

.. code-block:: text

   cells added 104 (78 gates, 9 flops, 2 driver copies, 12 hold delay cells, 3 buffers)
   cells removed 22, resized 0, moved 0, nets rerouted 277

Every added or removed cell changes the base layers, so once they are fixed
any later fix of that kind needs every mask again. The layout holds no
spare cells for a fix in metal alone. Release 1.3 is a base-layer revision
that adds them.

Four more findings come from the same release's records:

* The RTL that the block is built from could not be read in ``rtl/``,
  because release 1.2's change was a patch applied to copies, and so were
  the edits of the testbench. A base-layer revision is implemented from the
  RTL, so ``rtl/`` and ``tb/`` now hold the change.
* The pending row on the goal ``bench_smt_mixed_bound7_ops_per_cycle``
  blamed the sign-off command. Sign-off reads figures from the design's own
  bench, with at most twelve runs, and takes an extra bench for coverage and
  mutants only. The design's bench can print the figure from one of its
  runs, so the row's reason was not a fault of the command.
* The mutant row of release 1.2 rested on row 6 changing no output, shown by
  reasoning without a tool proof. Without row 6 the rows proved equal leave
  23 of 28 caught (82.1%), under the 85% needed. The release run's own
  mutant figure, by the design's bench alone, was 76.7% (23 of 30, run R3)
  and was not in the record.
* Finding WB9 of the design review (which thread is chosen first after a
  core reset) had no test.

The targets are release 1.2's, held on the new layout, with the spare cells
at 1 to 2% of the placed cells and every placed logic cell within 20 um of a
complete cluster of them.
