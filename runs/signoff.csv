name,figure,value
nbu,bench_context_words_per_kcycle,985
nbu,bench_forward_latency_cycles,4
nbu,bench_idle_end_ns,4938
nbu,bench_idle_start_ns,2211
nbu,bench_request_latency_cycles,4
nbu,bench_swoff_words_per_kcycle,984
nbu,bench_workload_end_ns,12142
nbu,bench_workload_start_ns,3660
nbu,cell_area_um2,7932.6
nbu,core_area_um2,43125.9
nbu,die_area_um2,45351.4
nbu,excepted_endpoints,9582
nbu,exceptions,18
nbu,hold_slack_ns,0.009488
nbu,max_delays_ns,10.909
nbu,period_ns,0.909
nbu,power_mw,87.6694
nbu,setup_slack_ns,0.007326
nbu,synth_cells,43202
nbu,timed_endpoints,69909
nbu,wire_length_um,843081
