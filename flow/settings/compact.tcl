# The compact derivative (VARIANT=compact): release 1.4's height, at most
# 152.4 um wide, pins on the same edges, layers and order. See the
# specification, section Compact derivative.

# die and core on the site and row grid: 2,738 sites by 397 rows, the
# standard's margins but a single halo's width at the east edge, which has
# no pins
set ::env(DIE_AREA) {0 0 152.388 111.51}
set ::env(CORE_AREA) {3.456 2.16 151.308 109.35}

# starting utilization of release 1.4's netlist in this core, as the
# floorplan check holds it
set ::env(CORE_UTILIZATION) 53

# The channel between the two columns of a side keeps the strip of rows
# beside the outer column's pins and a narrower lane for their escapes.
set ::env(MACRO_CHANNEL_WIDTH) 4.32

# The centre's cells stand at about 61% of its area. As in the standard
# outline, the target density stays just above that, and the placer swells
# cells where the routes would fill more than 70% of the tracks, since the
# horizontal layers are fuller here.
set ::env(PLACE_DENSITY) 0.62
set ::env(GPL_ROUTABILITY_TARGET_RC) 0.7

# Every edge that global route left over its capacity lay where the via
# stacks of an M5 strap pair cross a boundary of the 0.57 um routing grid.
# A pitch of ten grid cells, with each pair in the middle of its cell, keeps
# every stack inside one cell.
set ::env(PDN_M5_PITCH) 5.7
set ::env(PDN_M5_OFFSET) 0.663

# The centre draws the standard's logic current in less area, so it keeps
# the standard's 12 M7 pairs, about 9.6 um apart.
set ::env(PDN_M7_CENTRE_PITCH) 9.6

# The derivative's stall reaches the read control's state registers by a
# shorter way than the standard outline's. Its hold repair treats the stall
# as changing 30 ps early, so that the hold its port asks of the parent stays
# within the 25 ps of the standard's that the comparison of the views allows.
set ::env(STALL_HOLD_MARGIN) 30

# Timing-driven placement can rebuffer a decode input and move its buffer
# tens of um from the pin, which raises the pin's capacitance and its setup
# in the timing model above the standard's. The derivative keeps its data
# input nets as the port buffers leave them.
set ::env(KEEP_PORT_NETS) 1
