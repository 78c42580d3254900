# Global placement. The crossbar band above the south edge, where the read
# words of all banks meet the bundle, was packed to about 60% and left
# global route one track short on a few edges, so the target density stays
# below that and the cells spread into the free core.
set ::env(PLACE_DENSITY) 0.55
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1
set ::env(GPL_ROUTABILITY_TARGET_RC) 0.8

# routing capacity margin, as the platform's, for placement and global route
set ::env(ROUTING_LAYER_ADJUSTMENT) 0.25

# scan chains
set ::env(SCAN_CHAINS) 17
set ::env(SCAN_CHAIN_CLOCKS) {core_clk 16 cfg_clk 1}
set ::env(SCAN_SYNC_FIRST_STAGE) {(^|\.)[^.]*sync\.first_stage\M}
set ::env(SCAN_BAND_HEIGHT) 5.4
set ::env(SCAN_IN_DELAY_CELL) HB4xp67_ASAP7_75t_R

# repair
set ::env(DONT_BUFFER_PORTS) 0
set ::env(KEEP_PORT_NETS) 0
set ::env(PORT_BUFFER) BUFx3_ASAP7_75t_R
set ::env(REPAIR_DONT_USE) {*_ASAP7_75t_SL}
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# spare cells of a cluster, with a tie-low and a tie-high cell of its own
set ::env(SPARE_CELLS) {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R NOR3x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
  AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set ::env(SPARE_TIE_LOW_CELL) TIELOx1_ASAP7_75t_R
set ::env(SPARE_TIE_HIGH_CELL) TIEHIx1_ASAP7_75t_R
set ::env(SPARE_CLOCK_PORT) core_clk
set ::env(SPARE_NAME) {^spare_([0-9]+)_}

# cluster spacing, Manhattan, in um
set ::env(SPARE_PITCH) 18
set ::env(SPARE_DENSE_PITCH) 13
set ::env(SPARE_DENSE_SPACING) 6.5
set ::env(SPARE_DENSE_UNITS) {u_read_ctrl. {u_regs. u_reg_port.} u_ring_ctrl. u_lsd.}
set ::env(SPARE_DENSE_SHARE) 0.8
set ::env(SPARE_REACH_LIMIT) 20

# A cluster covers the samples within these of its point, a little more than
# the lattice pitches, since a point moves to the nearest usable spot.
set ::env(SPARE_COVER_REACH) 19
set ::env(SPARE_DENSE_COVER_REACH) 14

# The rows under the north and south pins hold no cluster, since the
# congestion map of the placement shows those bands full.
set ::env(SPARE_EDGE_BAND) 2.7

# coverage samples, every 1 um along every fourth row of the centre
set ::env(SPARE_SAMPLE_STEP) 1.0
set ::env(SPARE_SAMPLE_ROWS) 4

# cluster layout
set ::env(SPARE_WINDOW_SITES) 40
set ::env(SPARE_ROW_REACH) 2.7

# supply drop estimate
set ::env(SRAM_POWER) 0.0054

# the variant's own settings, last
source flow/settings/variant.tcl
