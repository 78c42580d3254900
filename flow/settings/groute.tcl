# global route probe
set ::env(CONGESTION_ITERATIONS) 50
