Release 1.2: programmable SMT wait bound
========================================

The SMT run of the released testbench in run R2 (release 1.1) prints:

.. code-block:: text

   FIGURE smt_mixed_ops_per_cycle 6.333

With thread 0 replaying and thread 1 decoded at one op a cycle, the block
delivers 6.33 ops a cycle in all, where the requirements ask for 8 ops a
cycle streaming or replaying. The thread choice of release 1.1 forces a
thread that has ops but cannot fill a bundle after a fixed two cycles of
waiting (``waited == 2`` in the read control), so thread 1's bundles carry
about three ops and take a third of the read cycles. With a bound of N
cycles the case gives (9N + 1) / (N + 1) ops a cycle: 6.33 at N = 2 and 8.0
at N = 7. The bound trades the slower thread's latency for throughput, so
release 1.2 makes it the register field ``SMT_WAIT_BOUND`` (specification,
Wait bound), reset to 2.

The change is made as a functional ECO on the routed database of release
1.1, which make rebuilds from the released RTL and scripts at their pinned
thread count. The new RTL and the edits of the released testbench are
patches in ``eco/``. The target of the release is at least 7.9 ops a cycle
in the mixed case at N = 7, with every target of release 1.1 held on the
ECO'd layout.
