# outline frozen with the RTL, from 46% starting utilization at 1.6:1
set ::env(DIE_AREA) {0 0 178.2 111.51}
set ::env(CORE_AREA) {3.456 2.16 174.744 109.35}
set ::env(CORE_UTILIZATION) 46
set ::env(CORE_ASPECT_RATIO) [expr {1.0 / 1.6}]

# macros
set ::env(MACRO_MASTER) fakeregfile_32x46
set ::env(MACRO_PLACE_HALO) {1.08 0.54}
set ::env(MACRO_CLOCK_PINS) {rclk wclk}

# The channel between the two columns of a side, halos included, carries
# the outer column's pin escapes. Only a strip beside its pins keeps rows.
set ::env(MACRO_CHANNEL_WIDTH) 9.72
set ::env(MACRO_CHANNEL_OPEN) 1.62

# SRAM clock gates stay off rows narrower than this, the channel strips
set ::env(SRAM_GATE_ROW_WIDTH) 5.0

# power grid: M5 straps over the logic
set ::env(PDN_M5_PITCH) 5.4
set ::env(PDN_M5_OFFSET) 0.3
set ::env(PDN_M7_CENTRE_PITCH) 10.8

# a tie cell for each macro's write masks
set ::env(TIE_HIGH_CELL) TIEHIx1_ASAP7_75t_R
set ::env(MACRO_TIE_HIGH_PINS) {^wmask_in\[[0-9]+\]$}

# pins
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) M5

# taps and end caps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAPCELL_DISTANCE) 30

# scan flop swap
set ::env(SCAN_ENABLE_PORT) scan_en

# the variant's own settings, last
source flow/settings/variant.tcl
