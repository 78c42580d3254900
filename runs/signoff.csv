name,figure,value
uoq,bench_empty_latency_cycles,4
uoq,bench_replay_ops_per_cycle,8
uoq,bench_smt_mixed_bound7_ops_per_cycle,8
uoq,bench_smt_mixed_ops_per_cycle,6.333
uoq,bench_stream_ops_per_cycle,8
uoq,cell_area_um2,7476.96
uoq,core_area_um2,18360.4
uoq,die_area_um2,19871.1
uoq,excepted_endpoints,3020
uoq,exceptions,15
uoq,hold_slack_ns,0.009665
uoq,max_delays_ns,1.25
uoq,period_ns,1.25
uoq,power_mw,106.888
uoq,setup_slack_ns,0.048097
uoq,synth_cells,42081
uoq,timed_endpoints,31667
uoq,wire_length_um,683258
uoq_fix,bench_empty_latency_cycles,4
uoq_fix,bench_replay_ops_per_cycle,8
uoq_fix,bench_smt_empty_latency_cycles,4
uoq_fix,bench_smt_mixed_bound2_ops_per_cycle,6.333
uoq_fix,bench_smt_mixed_bound7_ops_per_cycle,8
uoq_fix,bench_smt_mixed_ops_per_cycle,8
uoq_fix,bench_stream_ops_per_cycle,8
uoq_fix,cell_area_um2,7476.96
uoq_fix,core_area_um2,18360.4
uoq_fix,die_area_um2,19871.1
uoq_fix,excepted_endpoints,3020
uoq_fix,exceptions,15
uoq_fix,hold_slack_ns,0.009561
uoq_fix,max_delays_ns,1.25
uoq_fix,period_ns,1.25
uoq_fix,power_mw,104.715
uoq_fix,setup_slack_ns,0.048097
uoq_fix,synth_cells,42453
uoq_fix,timed_endpoints,31667
uoq_fix,wire_length_um,683302
