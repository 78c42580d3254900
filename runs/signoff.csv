name,figure,value
uoq,bench_empty_latency_cycles,4
uoq,bench_replay_ops_per_cycle,8
uoq,bench_smt_empty_latency_cycles,4
uoq,bench_smt_mixed_bound2_ops_per_cycle,6.333
uoq,bench_smt_mixed_bound7_ops_per_cycle,8
uoq,bench_smt_mixed_ops_per_cycle,8
uoq,bench_smt_random_bound_waits,84
uoq,bench_stream_ops_per_cycle,8
uoq,cell_area_um2,7385.05
uoq,core_area_um2,18360.4
uoq,die_area_um2,19871.1
uoq,excepted_endpoints,3021
uoq,exceptions,15
uoq,hold_slack_ns,0.008265
uoq,max_delays_ns,1.25
uoq,period_ns,1.25
uoq,power_mw,104.712
uoq,setup_slack_ns,0.048784
uoq,synth_cells,42453
uoq,timed_endpoints,31657
uoq,wire_length_um,690519
uoq_900,bench_empty_latency_cycles,4
uoq_900,bench_replay_ops_per_cycle,8
uoq_900,bench_smt_empty_latency_cycles,4
uoq_900,bench_smt_mixed_bound2_ops_per_cycle,6.333
uoq_900,bench_smt_mixed_bound7_ops_per_cycle,8
uoq_900,bench_smt_mixed_ops_per_cycle,8
uoq_900,bench_smt_random_bound_waits,84
uoq_900,bench_stream_ops_per_cycle,8
uoq_900,cell_area_um2,7430.7
uoq_900,core_area_um2,18360.4
uoq_900,die_area_um2,19871.1
uoq_900,excepted_endpoints,3021
uoq_900,exceptions,15
uoq_900,hold_slack_ns,0.007361
uoq_900,max_delays_ns,1.111
uoq_900,period_ns,1.111
uoq_900,power_mw,114.257
uoq_900,setup_slack_ns,0.038147
uoq_900,synth_cells,42317
uoq_900,timed_endpoints,31653
uoq_900,wire_length_um,690983
uoq_compact,bench_empty_latency_cycles,4
uoq_compact,bench_replay_ops_per_cycle,8
uoq_compact,bench_smt_empty_latency_cycles,4
uoq_compact,bench_smt_mixed_bound2_ops_per_cycle,6.333
uoq_compact,bench_smt_mixed_bound7_ops_per_cycle,8
uoq_compact,bench_smt_mixed_ops_per_cycle,8
uoq_compact,bench_smt_random_bound_waits,84
uoq_compact,bench_stream_ops_per_cycle,8
uoq_compact,cell_area_um2,7326.93
uoq_compact,core_area_um2,15848.3
uoq_compact,die_area_um2,16992.8
uoq_compact,excepted_endpoints,3021
uoq_compact,exceptions,15
uoq_compact,hold_slack_ns,0.008339
uoq_compact,max_delays_ns,1.25
uoq_compact,period_ns,1.25
uoq_compact,power_mw,104.647
uoq_compact,setup_slack_ns,0.036285
uoq_compact,synth_cells,42453
uoq_compact,timed_endpoints,31641
uoq_compact,wire_length_um,670746
