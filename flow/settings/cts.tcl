# clock tree
set ::env(CTS_BUF_LIST) {BUFx12_ASAP7_75t_L}
set ::env(CTS_ROOT_BUF) BUFx12_ASAP7_75t_L
set ::env(CTS_MAX_SKEW) 30
set ::env(CLOCK_WIRE_LAYER) M5
set ::env(MIN_CLOCK_ROUTING_LAYER) M4

# SRAM clock pins, behind their gates, held to the registers' mean arrival
set ::env(MACRO_CLOCK_WINDOW) 25

# chains stitched again by clock branch, the groups taken in bands this high
set ::env(SCAN_GROUP_BAND_HEIGHT) 16

# A clock that reaches this few registers may be left without a tree.
set ::env(SMALL_CLOCK_REGISTERS) 10

# delay cells before each bank's three macros
set ::env(MACRO_HOLD_PINS) {^(raddr_in|waddr_in)\[[0-9]+\]$|^(wen_in|ren_in)$}
set ::env(MACRO_DELAY_CELL) BUFx2_ASAP7_75t_R
set ::env(MACRO_DELAY_STAGES) 4

# repair
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 10
set ::env(STALL_HOLD_MARGIN) 0
set ::env(HOLD_DELAY_CELLS) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# the variant's own settings, last
source flow/settings/variant.tcl
