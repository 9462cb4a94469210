name,figure,value
nbu,bench_context_words_per_kcycle,985
nbu,bench_forward_latency_cycles,4
nbu,bench_idle_end_ns,3118
nbu,bench_idle_start_ns,391
nbu,bench_request_latency_cycles,4
nbu,bench_swoff_words_per_kcycle,984
nbu,bench_workload_end_ns,12142
nbu,bench_workload_start_ns,3660
nbu,cell_area_um2,8178.42
nbu,core_area_um2,43125.9
nbu,die_area_um2,45351.4
nbu,excepted_endpoints,5472
nbu,exceptions,16
nbu,hold_slack_ns,0.002123
nbu,max_delays_ns,0.909
nbu,period_ns,0.909
nbu,power_mw,87.7351
nbu,setup_slack_ns,0.024559
nbu,synth_cells,43298
nbu,timed_endpoints,69907
nbu,wire_length_um,845331
