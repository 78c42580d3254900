# Post-route repair hook of the route stage: extraction, setup and hold
# repair and rerouting in rounds that are kept only where they gain.
repair_routed_timing -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -hold_margin $::env(POST_ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args [list -hold_missed_only] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)]
