name,figure,value
mcs,bench_accepts_per_cycle,1
mcs,bench_cycles,33094
mcs,bench_issue_latency_cycles,5
mcs,bench_queue_depth,24
mcs,bench_rerank_cycles,11
mcs,cell_area_um2,773735
mcs,core_area_um2,5.39243e+06
mcs,die_area_um2,5.5616e+06
mcs,excepted_endpoints,364
mcs,exceptions,14
mcs,hold_slack_ns,-0.032017
mcs,max_delays_ns,10
mcs,period_ns,13.333
mcs,power_mw,117.765
mcs,rerank_cycles_beyond_sweep,5
mcs,setup_slack_ns,-0.448581
mcs,synth_cells,49666
mcs,timed_endpoints,47853
mcs,wire_length_um,7.99798e+06
mcs_eco,bench_accepts_per_cycle,1
mcs_eco,bench_cycles,33094
mcs_eco,bench_issue_latency_cycles,5
mcs_eco,bench_queue_depth,24
mcs_eco,bench_rerank_cycles,11
mcs_eco,cell_area_um2,775170
mcs_eco,core_area_um2,5.39243e+06
mcs_eco,die_area_um2,5.5616e+06
mcs_eco,excepted_endpoints,364
mcs_eco,exceptions,14
mcs_eco,hold_slack_ns,-0.028682
mcs_eco,max_delays_ns,10
mcs_eco,period_ns,13.333
mcs_eco,power_mw,118.202
mcs_eco,rerank_cycles_beyond_sweep,5
mcs_eco,setup_slack_ns,-0.491665
mcs_eco,synth_cells,49867
mcs_eco,timed_endpoints,47860
mcs_eco,wire_length_um,8.05164e+06
