Release 1.4: the wait bound's reset value as a metal-only fix
=============================================================

Reason
------

The design's testbench measures the mixed SMT case, thread 0 replaying
beside thread 1 decoded at one op a cycle, at the reset value of
``SMT_WAIT_BOUND``. Runs S8 and R4 print:

.. code-block:: text

   FIGURE smt_mixed_ops_per_cycle 6.333
   FIGURE smt_mixed_bound7_ops_per_cycle 8.000

Software that never writes the register therefore gets 6.33 ops a cycle in
that case, against the requirement of 8 ops a cycle streaming or replaying,
and the README lists it as open. The reset value becomes 7. The slower
thread then waits up to 7 choices out of reset instead of 2, and software
that wants release 1.3's choice writes 2. The empty-queue latency of 4
cycles does not change, since a thread is counted as waiting only while the
other thread is chosen.

The change is a few gates on the data inputs of two of the bound's three
flops (bits 0 and 2 now reset to 1). Release 1.3 placed spare cells and
wrote the steps of a metal-only fix (specification, Metal-only fix), and
those steps have not been tried on a layout. The change is therefore made
in metal alone on release 1.3's routed database, with no base layer
changed.

Three findings of the same records are taken up too:

* The README had grown to about 490 lines of release narratives, where a
  short README that opens with the design, one picture and the targets is
  asked for. The narratives move to the run records.
* The design review's weakness table numbers mutant rows in release 1.0's
  draw, while the README and the pending row use release 1.3's, without
  saying so.
* The detector run of the design's testbench fails at every sixth extra
  seed on its own stimulus check (design review, W5), so the one-op loop
  case goes unjudged at those seeds.
