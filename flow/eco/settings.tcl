
set ::env(ECO_MAX_DISPLACEMENT) 20

# nets with more pins than this do not pull new cells towards them
set ::env(ECO_PLACE_FANOUT) 16

# The stall's paths to the clock gates and the bundle's registers are kept:
# repair leaves their cells, and new loads on the stall's cone get a buffer.
set ::env(ECO_KEPT_PORT) alloc_stall
set ::env(ECO_KEPT_REGISTERS) {^u_bundle\.}
set ::env(ECO_ISOLATION_BUFFER) BUFx2_ASAP7_75t_R

# repair on the extracted routes, aiming above the route stage's margins
set ::env(ECO_SETUP_MARGIN) 25
set ::env(ECO_HOLD_MARGIN) 8

# The metal-only fix routes on M1 to M4 only, where the touched nets ran,
# so that V4 and the layers above stay as released.
set ::env(FIX_MIN_LAYER) M2
set ::env(FIX_MAX_LAYER) M4
