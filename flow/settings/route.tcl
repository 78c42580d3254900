# global route
set ::env(GLOBAL_ROUTE_ITERATIONS) 100

# Capacity held back for the detailed router, by layer. The lower two layers
# keep the platform's quarter for pin access. Above them the router closed
# this block in a few iterations with the quarter held back everywhere, so
# a fifth is kept there.
set ::env(ROUTE_LAYER_ADJUSTMENTS) {M2 0.25 M3 0.25 M4 0.20 M5 0.20 M6 0.20 M7 0.20}

# repair on global routes
set ::env(ROUTE_SETUP_MARGIN) 10
set ::env(ROUTE_HOLD_MARGIN) 2

# detailed route, the one step allowed more threads
set ::env(DETAILED_ROUTE_THREADS) 8
set ::env(DETAILED_ROUTE_END_ITER) 64

# repair on the extracted routes
set ::env(POST_ROUTE_SETUP_MARGIN) 5
set ::env(POST_ROUTE_HOLD_MARGIN) 8

# Fill has each threshold voltage's own cell, to continue its implant.
set ::env(FILL_CELLS) {}
foreach vt {R L SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend ::env(FILL_CELLS) ${cell}_ASAP7_75t_$vt
  }
}

# the variant's own settings, last
source flow/settings/variant.tcl
