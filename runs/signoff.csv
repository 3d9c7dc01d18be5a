name,figure,value
sos_part,bench_fit_window_cycles,448
sos_part,bench_frame_cycles,58903
sos_part,bench_idle_end_ns,104363
sos_part,bench_idle_start_ns,44163
sos_part,bench_lanes,8
sos_part,bench_peak_end_ns,1.12981e+06
sos_part,bench_peak_start_ns,664916
sos_part,bench_window_cycles,1117
sos_part,cell_area_um2,775101
sos_part,core_area_um2,3.14535e+06
sos_part,die_area_um2,3.3195e+06
sos_part,excepted_endpoints,136
sos_part,exceptions,6
sos_part,hold_slack_ns,0.097448
sos_part,max_delays_ns,9.708
sos_part,period_ns,9.708
sos_part,power_mw,44.2079
sos_part,setup_slack_ns,0.931804
sos_part,synth_cells,31029
sos_part,timed_endpoints,31444
sos_part,wire_length_um,2.47436e+06
sos_part_eco,bench_fit_window_cycles,448
sos_part_eco,bench_frame_cycles,58903
sos_part_eco,bench_idle_end_ns,104363
sos_part_eco,bench_idle_start_ns,44163
sos_part_eco,bench_lanes,8
sos_part_eco,bench_peak_end_ns,1.12981e+06
sos_part_eco,bench_peak_start_ns,664916
sos_part_eco,bench_window_cycles,1117
sos_part_eco,cell_area_um2,775101
sos_part_eco,core_area_um2,3.14535e+06
sos_part_eco,die_area_um2,3.3195e+06
sos_part_eco,excepted_endpoints,136
sos_part_eco,exceptions,6
sos_part_eco,hold_slack_ns,0.09741
sos_part_eco,max_delays_ns,9.708
sos_part_eco,period_ns,9.708
sos_part_eco,power_mw,44.2079
sos_part_eco,setup_slack_ns,0.931804
sos_part_eco,synth_cells,31029
sos_part_eco,timed_endpoints,31444
sos_part_eco,wire_length_um,2.47443e+06
sos_top,bench_fit_window_cycles,448
sos_top,bench_frame_cycles,58903
sos_top,bench_idle_end_ns,104363
sos_top,bench_idle_start_ns,44163
sos_top,bench_lanes,8
sos_top,bench_peak_end_ns,1.12981e+06
sos_top,bench_peak_start_ns,664916
sos_top,bench_window_cycles,1117
sos_top,cell_area_um2,805795
sos_top,core_area_um2,1.63022e+07
sos_top,die_area_um2,1.64161e+07
sos_top,excepted_endpoints,544
sos_top,exceptions,12
sos_top,frame_overhead_cycles,5287
sos_top,hold_slack_ns,0.107366
sos_top,lane_window_cycles,8936
sos_top,max_delays_ns,35.416
sos_top,period_ns,9.708
sos_top,power_mw,217.885
sos_top,setup_slack_ns,0.623853
sos_top,synth_cells,39858
sos_top,timed_endpoints,25394
sos_top,wire_length_um,4.21187e+06
sos_top_eco,bench_fit_window_cycles,448
sos_top_eco,bench_frame_cycles,58903
sos_top_eco,bench_idle_end_ns,104363
sos_top_eco,bench_idle_start_ns,44163
sos_top_eco,bench_lanes,8
sos_top_eco,bench_peak_end_ns,1.12981e+06
sos_top_eco,bench_peak_start_ns,664916
sos_top_eco,bench_window_cycles,1117
sos_top_eco,cell_area_um2,805795
sos_top_eco,core_area_um2,1.63022e+07
sos_top_eco,die_area_um2,1.64161e+07
sos_top_eco,excepted_endpoints,544
sos_top_eco,exceptions,12
sos_top_eco,frame_overhead_cycles,5287
sos_top_eco,hold_slack_ns,0.107375
sos_top_eco,lane_window_cycles,8936
sos_top_eco,max_delays_ns,35.416
sos_top_eco,period_ns,9.708
sos_top_eco,power_mw,217.885
sos_top_eco,setup_slack_ns,0.623853
sos_top_eco,synth_cells,39858
sos_top_eco,timed_endpoints,25394
sos_top_eco,wire_length_um,4.21214e+06
sos_top_min_lags_16,bench_fit_window_cycles,448
sos_top_min_lags_16,bench_frame_cycles,58903
sos_top_min_lags_16,bench_idle_end_ns,104363
sos_top_min_lags_16,bench_idle_start_ns,44163
sos_top_min_lags_16,bench_lanes,8
sos_top_min_lags_16,bench_peak_end_ns,1.12981e+06
sos_top_min_lags_16,bench_peak_start_ns,664916
sos_top_min_lags_16,bench_window_cycles,1117
sos_top_min_lags_16,cell_area_um2,796219
sos_top_min_lags_16,core_area_um2,1.63022e+07
sos_top_min_lags_16,die_area_um2,1.64161e+07
sos_top_min_lags_16,excepted_endpoints,544
sos_top_min_lags_16,exceptions,12
sos_top_min_lags_16,frame_overhead_cycles,5287
sos_top_min_lags_16,hold_slack_ns,0.101583
sos_top_min_lags_16,lane_window_cycles,8936
sos_top_min_lags_16,max_delays_ns,35.416
sos_top_min_lags_16,period_ns,9.708
sos_top_min_lags_16,power_mw,275.829
sos_top_min_lags_16,setup_slack_ns,0.15859
sos_top_min_lags_16,synth_cells,39875
sos_top_min_lags_16,timed_endpoints,25394
sos_top_min_lags_16,wire_length_um,3.99068e+06
