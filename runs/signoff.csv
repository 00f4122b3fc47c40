name,figure,value
bsc,bench_cycles,56088
bsc,bench_ingress_rate_pct,94.2
bsc,bench_window_end_ns,48690.1
bsc,bench_window_start_ns,12839.4
bsc,cell_area_um2,8165.38
bsc,core_area_um2,27629.7
bsc,die_area_um2,29113.3
bsc,excepted_endpoints,2228
bsc,exceptions,15
bsc,hold_slack_ns,0.009396
bsc,max_delays_ns,4.889
bsc,period_ns,0.889
bsc,power_mw,45.9924
bsc,setup_slack_ns,0.024888
bsc,synth_cells,47391
bsc,timed_endpoints,48231
bsc,wire_length_um,444345
