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
