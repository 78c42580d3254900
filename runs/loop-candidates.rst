Loop candidates and the planned size
====================================

``LOOP_CANDIDATES`` sets the loop detector's candidates per thread and moves
the area most. The plan asked for the value between 4 and 12 that comes
nearest 48,000 placed instances. Throughput does not depend on it, because
every test loop locks at the same branch whatever the count.

The detector alone, synthesized at SS with an assumed 400 ps of logic after
its lock outputs:

.. list-table::
   :header-rows: 1

   * - Candidates
     - Cells
     - Flops
     - Area (um2)
     - Worst register slack (ps)
   * - 4
     - 10,537
     - 564
     - 1,283
     - +23
   * - 8
     - 18,503
     - 1,160
     - 2,217
     - +2.7
   * - 12
     - 24,548
     - 1,788
     - 3,096
     - -56

The whole block:

.. list-table::
   :header-rows: 1

   * - Candidates
     - Synthesized cells
     - Placed instances
     - Routed instances
     - Run
   * - 8
     - 49,940
     - 61,620
     - about 65,600
     - A6, A7
   * - 4
     - 41,742
     - 53,566
     - 57,775
     - B6

Four candidates come nearest the plan, and 12 miss the cycle inside the
detector. The count is therefore 4. Even so the routed block holds 57,775
instances without fill, 20% over the planned 48,000. The plan expected
33,000 synthesized cells and got about 42,000: the detector's parallel
compares and the head-buffer crossbar are larger than estimated. The routed
count adds 3,184 taps and end caps, 3,463 hold cells, 397 clock buffers,
about 2,400 port buffers and 17 scan input delay cells. The planned size is
corrected to about 58,000 placed instances, within the locked ceiling of
96,000 cells, and nothing was padded or cut to reach a number.
