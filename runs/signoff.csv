name,figure,value
fmr,bench_completion_latency_cycles,6
fmr,bench_cycles,7629
fmr,bench_first_copy_latency_cycles,10
fmr,bench_requests_per_cycle,2
fmr,bench_window_end_ns,7518
fmr,bench_window_start_ns,3518
fmr,bench_write_copies_per_cycle,4
fmr,cell_area_um2,17112.5
fmr,core_area_um2,31960.3
fmr,die_area_um2,31960.3
fmr,die_aspect,1.402
fmr,excepted_endpoints,1342
fmr,exceptions,10
fmr,hold_slack_ns,0.012267
fmr,max_delays_ns,11
fmr,period_ns,1
fmr,power_mw,39.2681
fmr,setup_slack_ns,0.030508
fmr,synth_cells,105519
fmr,timed_endpoints,101226
fmr,wire_length_um,1.15622e+06
