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
