# global route probe
set ::env(CONGESTION_ITERATIONS) 50

# the variant's own settings, last
source flow/settings/variant.tcl
