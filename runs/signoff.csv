name,figure,value
bipred,bench_cycles,5743
bipred,bench_first_row_ns,151
bipred,bench_last_row_ns,5735
bipred,bench_samples_per_kcycle,3438
bipred,cell_area_um2,4520.7
bipred,core_area_um2,223176
bipred,die_area_um2,225221
bipred,excepted_endpoints,312
bipred,exceptions,21
bipred,hold_slack_ns,0.000746
bipred,max_delays_ns,11
bipred,period_ns,1
bipred,power_mw,343.026
bipred,setup_slack_ns,0.004861
bipred,synth_cells,20455
bipred,timed_endpoints,31040
bipred,wire_length_um,345842
bipred_lane,bench_cycles,5743
bipred_lane,bench_first_row_ns,151
bipred_lane,bench_last_row_ns,5735
bipred_lane,bench_samples_per_kcycle,3438
bipred_lane,cell_area_um2,8558.34
bipred_lane,core_area_um2,22142
bipred_lane,die_area_um2,22828.1
bipred_lane,excepted_endpoints,104
bipred_lane,exceptions,16
bipred_lane,hold_slack_ns,0.002381
bipred_lane,max_delays_ns,11
bipred_lane,period_ns,1
bipred_lane,power_mw,41.048
bipred_lane,setup_slack_ns,0.004783
bipred_lane,synth_cells,43171
bipred_lane,timed_endpoints,50116
bipred_lane,wire_length_um,358457
