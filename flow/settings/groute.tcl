# global route probe
set ::env(CONGESTION_ITERATIONS) 50

# the outline's own settings, last
source flow/settings/outline.tcl
