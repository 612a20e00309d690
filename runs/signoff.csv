name,figure,value
cfb,bench_drive_latency_cycles,161
cfb,bench_lane_cycles,134
cfb,cell_area_um2,245035
cfb,core_area_um2,4.63803e+06
cfb,die_area_um2,4.78191e+06
cfb,excepted_endpoints,2710
cfb,exceptions,8
cfb,hold_slack_ns,0.075032
cfb,max_delays_ns,13.333
cfb,period_ns,13.333
cfb,power_mw,80.4238
cfb,setup_slack_ns,1.94893
cfb,synth_cells,17609
cfb,timed_endpoints,20365
cfb,wire_length_um,1.51058e+06
cfb_2lane,bench_drive_latency_cycles,221
cfb_2lane,bench_lane_cycles,194
cfb_2lane,cell_area_um2,184351
cfb_2lane,core_area_um2,3.25933e+06
cfb_2lane,die_area_um2,3.3801e+06
cfb_2lane,excepted_endpoints,2758
cfb_2lane,exceptions,8
cfb_2lane,hold_slack_ns,0.07815
cfb_2lane,max_delays_ns,13.333
cfb_2lane,period_ns,13.333
cfb_2lane,power_mw,43.499
cfb_2lane,setup_slack_ns,2.21761
cfb_2lane,synth_cells,12713
cfb_2lane,timed_endpoints,16705
cfb_2lane,wire_length_um,971534
cfb_compact,bench_drive_latency_cycles,161
cfb_compact,bench_lane_cycles,134
cfb_compact,cell_area_um2,239385
cfb_compact,core_area_um2,3.21292e+06
cfb_compact,die_area_um2,3.33276e+06
cfb_compact,excepted_endpoints,2750
cfb_compact,exceptions,8
cfb_compact,hold_slack_ns,0.085426
cfb_compact,max_delays_ns,13.333
cfb_compact,period_ns,13.333
cfb_compact,power_mw,79.8489
cfb_compact,setup_slack_ns,1.87647
cfb_compact,synth_cells,17679
cfb_compact,timed_endpoints,20497
cfb_compact,wire_length_um,1.33341e+06
cfb_fast,bench_drive_latency_cycles,161
cfb_fast,bench_lane_cycles,134
cfb_fast,cell_area_um2,242075
cfb_fast,core_area_um2,4.63803e+06
cfb_fast,die_area_um2,4.78191e+06
cfb_fast,excepted_endpoints,2750
cfb_fast,exceptions,8
cfb_fast,hold_slack_ns,0.084157
cfb_fast,max_delays_ns,11.111
cfb_fast,period_ns,11.111
cfb_fast,power_mw,90.3044
cfb_fast,setup_slack_ns,0.798916
cfb_fast,synth_cells,18192
cfb_fast,timed_endpoints,20455
cfb_fast,wire_length_um,1.50373e+06
cfb_lp,bench_drive_latency_cycles,161
cfb_lp,bench_lane_cycles,134
cfb_lp,cell_area_um2,241557
cfb_lp,core_area_um2,4.63803e+06
cfb_lp,die_area_um2,4.78191e+06
cfb_lp,excepted_endpoints,2822
cfb_lp,exceptions,8
cfb_lp,hold_slack_ns,0.072792
cfb_lp,max_delays_ns,13.333
cfb_lp,period_ns,13.333
cfb_lp,power_mw,53.2931
cfb_lp,setup_slack_ns,0.906291
cfb_lp,synth_cells,17788
cfb_lp,timed_endpoints,20692
cfb_lp,wire_length_um,1.53557e+06
cfb_merged,bench_drive_latency_cycles,161
cfb_merged,bench_lane_cycles,134
cfb_merged,cell_area_um2,332954
cfb_merged,core_area_um2,2.23817e+06
cfb_merged,die_area_um2,2.33823e+06
cfb_merged,excepted_endpoints,2902
cfb_merged,exceptions,8
cfb_merged,hold_slack_ns,0.091737
cfb_merged,max_delays_ns,13.333
cfb_merged,period_ns,13.333
cfb_merged,power_mw,55.598
cfb_merged,setup_slack_ns,2.25568
cfb_merged,synth_cells,22859
cfb_merged,timed_endpoints,32308
cfb_merged,wire_length_um,1.66401e+06
cfb_revb,bench_drive_latency_cycles,161
cfb_revb,bench_lane_cycles,134
cfb_revb,cell_area_um2,245035
cfb_revb,core_area_um2,4.63803e+06
cfb_revb,die_area_um2,4.78191e+06
cfb_revb,excepted_endpoints,2750
cfb_revb,exceptions,8
cfb_revb,hold_slack_ns,0.079411
cfb_revb,max_delays_ns,13.333
cfb_revb,period_ns,13.333
cfb_revb,power_mw,80.3869
cfb_revb,setup_slack_ns,1.95064
cfb_revb,synth_cells,17679
cfb_revb,timed_endpoints,20413
cfb_revb,wire_length_um,1.5179e+06
cfb_revc,bench_drive_latency_cycles,161
cfb_revc,bench_lane_cycles,134
cfb_revc,cell_area_um2,245035
cfb_revc,core_area_um2,4.63803e+06
cfb_revc,die_area_um2,4.78191e+06
cfb_revc,excepted_endpoints,2772
cfb_revc,exceptions,8
cfb_revc,hold_slack_ns,0.079475
cfb_revc,max_delays_ns,13.333
cfb_revc,period_ns,13.333
cfb_revc,power_mw,80.3876
cfb_revc,setup_slack_ns,1.95027
cfb_revc,synth_cells,17722
cfb_revc,timed_endpoints,20437
cfb_revc,wire_length_um,1.52203e+06
cfb_revd,bench_drive_latency_cycles,161
cfb_revd,bench_lane_cycles,134
cfb_revd,cell_area_um2,249469
cfb_revd,core_area_um2,4.63803e+06
cfb_revd,die_area_um2,4.78191e+06
cfb_revd,excepted_endpoints,2776
cfb_revd,exceptions,8
cfb_revd,hold_slack_ns,0.079699
cfb_revd,max_delays_ns,13.333
cfb_revd,period_ns,13.333
cfb_revd,power_mw,80.6118
cfb_revd,setup_slack_ns,2.19791
cfb_revd,synth_cells,17700
cfb_revd,timed_endpoints,20475
cfb_revd,wire_length_um,1.49946e+06
