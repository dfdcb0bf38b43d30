name,figure,value
fmr,bench_completion_latency_cycles,6
fmr,bench_cycles,6093
fmr,bench_first_copy_latency_cycles,10
fmr,bench_requests_per_cycle,2
fmr,bench_window_end_ns,5982
fmr,bench_window_start_ns,1982
fmr,bench_write_copies_per_cycle,4
fmr,cell_area_um2,15955.3
fmr,core_area_um2,31660.8
fmr,die_area_um2,31660.8
fmr,die_aspect,1.40086
fmr,excepted_endpoints,1341
fmr,exceptions,11
fmr,hold_slack_ns,0.009641
fmr,max_delays_ns,11
fmr,period_ns,1
fmr,power_mw,44.9998
fmr,setup_slack_ns,0.005394
fmr,synth_cells,101680
fmr,timed_endpoints,90735
fmr,wire_length_um,1.21239e+06
