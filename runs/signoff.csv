name,figure,value
nbu,bench_context_words_per_kcycle,985
nbu,bench_forward_latency_cycles,4
nbu,bench_idle_end_ns,4938
nbu,bench_idle_start_ns,2211
nbu,bench_request_latency_cycles,4
nbu,bench_swoff_words_per_kcycle,984
nbu,bench_workload_end_ns,12142
nbu,bench_workload_start_ns,3660
nbu,cell_area_um2,7932.41
nbu,core_area_um2,43125.9
nbu,die_area_um2,45351.4
nbu,excepted_endpoints,5362
nbu,exceptions,16
nbu,hold_slack_ns,0.009436
nbu,max_delays_ns,0.909
nbu,period_ns,0.909
nbu,power_mw,87.6686
nbu,setup_slack_ns,0.016404
nbu,synth_cells,43298
nbu,timed_endpoints,69908
nbu,wire_length_um,842898
nbu_eco1,bench_context_words_per_kcycle,985
nbu_eco1,bench_forward_latency_cycles,4
nbu_eco1,bench_idle_end_ns,4938
nbu_eco1,bench_idle_start_ns,2211
nbu_eco1,bench_request_latency_cycles,4
nbu_eco1,bench_swoff_words_per_kcycle,984
nbu_eco1,bench_workload_end_ns,12142
nbu_eco1,bench_workload_start_ns,3660
nbu_eco1,cell_area_um2,7842.51
nbu_eco1,core_area_um2,43125.9
nbu_eco1,die_area_um2,45351.4
nbu_eco1,excepted_endpoints,9758
nbu_eco1,exceptions,18
nbu_eco1,hold_slack_ns,0.006532
nbu_eco1,max_delays_ns,10.909
nbu_eco1,period_ns,0.909
nbu_eco1,power_mw,87.9127
nbu_eco1,setup_slack_ns,0.028859
nbu_eco1,synth_cells,43304
nbu_eco1,timed_endpoints,70007
nbu_eco1,wire_length_um,838342
nbu_g1200,bench_context_words_per_kcycle,985
nbu_g1200,bench_forward_latency_cycles,4
nbu_g1200,bench_idle_end_ns,4568
nbu_g1200,bench_idle_start_ns,2069
nbu_g1200,bench_request_latency_cycles,4
nbu_g1200,bench_swoff_words_per_kcycle,984
nbu_g1200,bench_workload_end_ns,11130
nbu_g1200,bench_workload_start_ns,3357
nbu_g1200,cell_area_um2,7900.45
nbu_g1200,core_area_um2,43125.9
nbu_g1200,die_area_um2,45351.4
nbu_g1200,excepted_endpoints,9764
nbu_g1200,exceptions,18
nbu_g1200,hold_slack_ns,0.009389
nbu_g1200,max_delays_ns,10.833
nbu_g1200,period_ns,0.833
nbu_g1200,power_mw,95.6882
nbu_g1200,setup_slack_ns,0.008103
nbu_g1200,synth_cells,43343
nbu_g1200,timed_endpoints,70010
nbu_g1200,wire_length_um,829293
