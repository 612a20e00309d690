name,figure,value
cfb,bench_drive_latency_cycles,161
cfb,bench_lane_cycles,134
cfb,cell_area_um2,251162
cfb,core_area_um2,4.63803e+06
cfb,die_area_um2,4.78191e+06
cfb,excepted_endpoints,2716
cfb,exceptions,8
cfb,hold_slack_ns,0.055114
cfb,max_delays_ns,13.333
cfb,period_ns,13.333
cfb,power_mw,80.4796
cfb,setup_slack_ns,2.00625
cfb,synth_cells,17733
cfb,timed_endpoints,20383
cfb,wire_length_um,1.49177e+06
cfb_2lane,bench_drive_latency_cycles,221
cfb_2lane,bench_lane_cycles,194
cfb_2lane,cell_area_um2,181962
cfb_2lane,core_area_um2,3.25933e+06
cfb_2lane,die_area_um2,3.3801e+06
cfb_2lane,excepted_endpoints,2764
cfb_2lane,exceptions,8
cfb_2lane,hold_slack_ns,0.105887
cfb_2lane,max_delays_ns,13.333
cfb_2lane,period_ns,13.333
cfb_2lane,power_mw,43.3263
cfb_2lane,setup_slack_ns,2.45223
cfb_2lane,synth_cells,12743
cfb_2lane,timed_endpoints,16723
cfb_2lane,wire_length_um,985372
cfb_compact,bench_drive_latency_cycles,161
cfb_compact,bench_lane_cycles,134
cfb_compact,cell_area_um2,242002
cfb_compact,core_area_um2,3.21292e+06
cfb_compact,die_area_um2,3.33276e+06
cfb_compact,excepted_endpoints,2762
cfb_compact,exceptions,8
cfb_compact,hold_slack_ns,0.069617
cfb_compact,max_delays_ns,13.333
cfb_compact,period_ns,13.333
cfb_compact,power_mw,80.1433
cfb_compact,setup_slack_ns,1.88731
cfb_compact,synth_cells,17747
cfb_compact,timed_endpoints,20518
cfb_compact,wire_length_um,1.37732e+06
cfb_fast,bench_drive_latency_cycles,161
cfb_fast,bench_lane_cycles,134
cfb_fast,cell_area_um2,248862
cfb_fast,core_area_um2,4.63803e+06
cfb_fast,die_area_um2,4.78191e+06
cfb_fast,excepted_endpoints,2756
cfb_fast,exceptions,8
cfb_fast,hold_slack_ns,0.099464
cfb_fast,max_delays_ns,11.111
cfb_fast,period_ns,11.111
cfb_fast,power_mw,90.7218
cfb_fast,setup_slack_ns,0.776913
cfb_fast,synth_cells,18336
cfb_fast,timed_endpoints,20473
cfb_fast,wire_length_um,1.50126e+06
cfb_lp,bench_drive_latency_cycles,161
cfb_lp,bench_lane_cycles,134
cfb_lp,cell_area_um2,246932
cfb_lp,core_area_um2,4.63803e+06
cfb_lp,die_area_um2,4.78191e+06
cfb_lp,excepted_endpoints,2828
cfb_lp,exceptions,8
cfb_lp,hold_slack_ns,0.080576
cfb_lp,max_delays_ns,13.333
cfb_lp,period_ns,13.333
cfb_lp,power_mw,53.7107
cfb_lp,setup_slack_ns,1.64039
cfb_lp,synth_cells,17825
cfb_lp,timed_endpoints,20710
cfb_lp,wire_length_um,1.5458e+06
cfb_merged,bench_drive_latency_cycles,161
cfb_merged,bench_lane_cycles,134
cfb_merged,cell_area_um2,319957
cfb_merged,core_area_um2,2.23817e+06
cfb_merged,die_area_um2,2.33823e+06
cfb_merged,excepted_endpoints,2908
cfb_merged,exceptions,8
cfb_merged,hold_slack_ns,0.085695
cfb_merged,max_delays_ns,13.333
cfb_merged,period_ns,13.333
cfb_merged,power_mw,54.4982
cfb_merged,setup_slack_ns,1.39063
cfb_merged,synth_cells,22813
cfb_merged,timed_endpoints,32326
cfb_merged,wire_length_um,1.66326e+06
cfb_revb,bench_drive_latency_cycles,161
cfb_revb,bench_lane_cycles,134
cfb_revb,cell_area_um2,251162
cfb_revb,core_area_um2,4.63803e+06
cfb_revb,die_area_um2,4.78191e+06
cfb_revb,excepted_endpoints,2756
cfb_revb,exceptions,8
cfb_revb,hold_slack_ns,0.055132
cfb_revb,max_delays_ns,13.333
cfb_revb,period_ns,13.333
cfb_revb,power_mw,80.4423
cfb_revb,setup_slack_ns,2.00562
cfb_revb,synth_cells,17747
cfb_revb,timed_endpoints,20431
cfb_revb,wire_length_um,1.50003e+06
cfb_revc,bench_drive_latency_cycles,161
cfb_revc,bench_lane_cycles,134
cfb_revc,cell_area_um2,251162
cfb_revc,core_area_um2,4.63803e+06
cfb_revc,die_area_um2,4.78191e+06
cfb_revc,excepted_endpoints,2778
cfb_revc,exceptions,8
cfb_revc,hold_slack_ns,0.0552
cfb_revc,max_delays_ns,13.333
cfb_revc,period_ns,13.333
cfb_revc,power_mw,80.4441
cfb_revc,setup_slack_ns,2.00561
cfb_revc,synth_cells,17856
cfb_revc,timed_endpoints,20455
cfb_revc,wire_length_um,1.50521e+06
cfb_revd,bench_drive_latency_cycles,161
cfb_revd,bench_lane_cycles,134
cfb_revd,cell_area_um2,251801
cfb_revd,core_area_um2,4.63803e+06
cfb_revd,die_area_um2,4.78191e+06
cfb_revd,excepted_endpoints,2778
cfb_revd,exceptions,8
cfb_revd,hold_slack_ns,0.046734
cfb_revd,max_delays_ns,13.333
cfb_revd,period_ns,13.333
cfb_revd,power_mw,80.8281
cfb_revd,setup_slack_ns,2.28093
cfb_revd,synth_cells,17753
cfb_revd,timed_endpoints,20491
cfb_revd,wire_length_um,1.50768e+06
