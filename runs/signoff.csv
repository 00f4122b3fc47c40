name,figure,value
bsc,bench_cycles,56088
bsc,bench_ingress_rate_pct,94.2
bsc,bench_offered_pct,64.99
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
bsc_1250,bench_cycles,62847
bsc_1250,bench_ingress_rate_pct,94.2
bsc_1250,bench_offered_pct,58.63
bsc_1250,bench_window_end_ns,49154
bsc_1250,bench_window_start_ns,12881.2
bsc_1250,cell_area_um2,8770.39
bsc_1250,core_area_um2,27629.7
bsc_1250,die_area_um2,29113.3
bsc_1250,excepted_endpoints,2500
bsc_1250,exceptions,15
bsc_1250,hold_slack_ns,0.007819
bsc_1250,max_delays_ns,4.8
bsc_1250,period_ns,0.8
bsc_1250,power_mw,47.0911
bsc_1250,setup_slack_ns,0.008499
bsc_1250,synth_cells,52299
bsc_1250,timed_endpoints,48718
bsc_1250,wire_length_um,454912
bsc_1250_fix,bench_cycles,62847
bsc_1250_fix,bench_ingress_rate_pct,94.2
bsc_1250_fix,bench_offered_pct,58.63
bsc_1250_fix,bench_window_end_ns,49154
bsc_1250_fix,bench_window_start_ns,12881.2
bsc_1250_fix,cell_area_um2,8665.21
bsc_1250_fix,core_area_um2,27629.7
bsc_1250_fix,die_area_um2,29113.3
bsc_1250_fix,excepted_endpoints,2364
bsc_1250_fix,exceptions,16
bsc_1250_fix,hold_slack_ns,0.008845
bsc_1250_fix,max_delays_ns,14.8
bsc_1250_fix,period_ns,0.8
bsc_1250_fix,power_mw,47.1163
bsc_1250_fix,setup_slack_ns,0.006011
bsc_1250_fix,synth_cells,51972
bsc_1250_fix,timed_endpoints,48737
bsc_1250_fix,wire_length_um,489479
bsc_1250_lp,bench_cycles,62847
bsc_1250_lp,bench_ingress_rate_pct,94.2
bsc_1250_lp,bench_offered_pct,58.63
bsc_1250_lp,bench_window_end_ns,49154
bsc_1250_lp,bench_window_start_ns,12881.2
bsc_1250_lp,cell_area_um2,8710.05
bsc_1250_lp,core_area_um2,27629.7
bsc_1250_lp,die_area_um2,29113.3
bsc_1250_lp,excepted_endpoints,2500
bsc_1250_lp,exceptions,15
bsc_1250_lp,hold_slack_ns,0.002476
bsc_1250_lp,max_delays_ns,4.8
bsc_1250_lp,period_ns,0.8
bsc_1250_lp,power_mw,47.1262
bsc_1250_lp,setup_slack_ns,0.013059
bsc_1250_lp,synth_cells,52299
bsc_1250_lp,timed_endpoints,48718
bsc_1250_lp,wire_length_um,455302
bsc_eco,bench_cycles,56196
bsc_eco,bench_ingress_rate_pct,94.2
bsc_eco,bench_offered_pct,64.99
bsc_eco,bench_window_end_ns,48690.1
bsc_eco,bench_window_start_ns,12839.4
bsc_eco,cell_area_um2,8331.61
bsc_eco,core_area_um2,27629.7
bsc_eco,die_area_um2,29113.3
bsc_eco,excepted_endpoints,2500
bsc_eco,exceptions,15
bsc_eco,hold_slack_ns,0.009376
bsc_eco,max_delays_ns,4.889
bsc_eco,period_ns,0.889
bsc_eco,power_mw,46.0242
bsc_eco,setup_slack_ns,0.022036
bsc_eco,synth_cells,47579
bsc_eco,timed_endpoints,48649
bsc_eco,wire_length_um,451890
bsc_metal,bench_cycles,56196
bsc_metal,bench_ingress_rate_pct,94.2
bsc_metal,bench_offered_pct,64.99
bsc_metal,bench_window_end_ns,48690.1
bsc_metal,bench_window_start_ns,12839.4
bsc_metal,cell_area_um2,8331.61
bsc_metal,core_area_um2,27629.7
bsc_metal,die_area_um2,29113.3
bsc_metal,excepted_endpoints,2516
bsc_metal,exceptions,15
bsc_metal,hold_slack_ns,0.009414
bsc_metal,max_delays_ns,4.889
bsc_metal,period_ns,0.889
bsc_metal,power_mw,46.0274
bsc_metal,setup_slack_ns,0.001718
bsc_metal,synth_cells,47621
bsc_metal,timed_endpoints,48649
bsc_metal,wire_length_um,453016
