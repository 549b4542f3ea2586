name,figure,value
mcs,bench_accepts_per_cycle,1
mcs,bench_cycles,32712
mcs,bench_issue_latency_cycles,5
mcs,bench_queue_depth,24
mcs,bench_rerank_cycles,11
mcs,cell_area_um2,733970
mcs,core_area_um2,5.39243e+06
mcs,die_area_um2,5.5616e+06
mcs,excepted_endpoints,360
mcs,exceptions,13
mcs,hold_slack_ns,-1.00579
mcs,max_delays_ns,10
mcs,period_ns,13.333
mcs,rerank_cycles_beyond_sweep,5
mcs,setup_slack_ns,-3.01418
mcs,synth_cells,50938
mcs,timed_endpoints,47857
mcs,wire_length_um,8.06439e+06
