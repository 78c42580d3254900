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
set ::env(PORT_BUFFER) BUFx3_ASAP7_75t_R
set ::env(REPAIR_DONT_USE) {*_ASAP7_75t_SL}
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# supply drop estimate
set ::env(SRAM_POWER) 0.0054
