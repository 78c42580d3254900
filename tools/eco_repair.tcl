# Repair of the ECO on its extracted routes, with rounds that route again
# kept only where they gain. With every cell of the start locked and the
# stall's kept paths untouchable, it works on what the patch brought in.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args [list -hold_missed_only] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)]
