Release 1.1: SRAM clock gating
==============================

The power report of run R1 (release 1.0) gives the block 150.4 mW on the
workload at 800 MHz, of which the 24 SRAM macros take 132.4 mW. Sign-off's
``power/instances.tsv`` gives each macro 4.31 mW of internal power, to which
the limits add 1.0 mW a macro. The macro's timing view charges 1.345 pJ on
each rising and falling edge of ``rclk`` and of ``wclk``, with no enable
condition, and both pins ran on the free ``core_clk``:

.. code-block:: text

   4 transitions a cycle x 1.345 pJ x 800 MHz = 4.30 mW a macro

In the workload's activity of R1 each macro's ``wen_in`` is high in 48.6%
of the cycles and ``alloc_stall`` in 7.8%, and slot 7 of the bundle is valid
in about 60%. More than half of the write clock edges and a share of the
read clock edges therefore do no useful access. Release 1.1 gates both
clocks of each bank (specification, SRAM clocking) and aims at 120 mW or
less on the same workload.
