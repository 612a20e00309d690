name,figure,value
cfb,bench_drive_latency_cycles,161
cfb,bench_lane_cycles,134
cfb,cell_area_um2,246368
cfb,core_area_um2,4.63803e+06
cfb,die_area_um2,4.78191e+06
cfb,excepted_endpoints,2710
cfb,exceptions,8
cfb,hold_slack_ns,0.078441
cfb,max_delays_ns,13.333
cfb,period_ns,13.333
cfb,power_mw,80.2592
cfb,setup_slack_ns,2.10787
cfb,synth_cells,17952
cfb,timed_endpoints,20380
cfb,wire_length_um,1.49684e+06
cfb_2lane,bench_drive_latency_cycles,221
cfb_2lane,bench_lane_cycles,194
cfb_2lane,cell_area_um2,179856
cfb_2lane,core_area_um2,3.25933e+06
cfb_2lane,die_area_um2,3.3801e+06
cfb_2lane,excepted_endpoints,2758
cfb_2lane,exceptions,8
cfb_2lane,hold_slack_ns,0.085549
cfb_2lane,max_delays_ns,13.333
cfb_2lane,period_ns,13.333
cfb_2lane,power_mw,43.0307
cfb_2lane,setup_slack_ns,2.10328
cfb_2lane,synth_cells,12801
cfb_2lane,timed_endpoints,16720
cfb_2lane,wire_length_um,994953
cfb_compact,bench_drive_latency_cycles,161
cfb_compact,bench_lane_cycles,134
cfb_compact,cell_area_um2,242546
cfb_compact,core_area_um2,3.21292e+06
cfb_compact,die_area_um2,3.33276e+06
cfb_compact,excepted_endpoints,2750
cfb_compact,exceptions,8
cfb_compact,hold_slack_ns,0.073933
cfb_compact,max_delays_ns,13.333
cfb_compact,period_ns,13.333
cfb_compact,power_mw,79.9913
cfb_compact,setup_slack_ns,2.1641
cfb_compact,synth_cells,17746
cfb_compact,timed_endpoints,20512
cfb_compact,wire_length_um,1.35385e+06
cfb_fast,bench_drive_latency_cycles,161
cfb_fast,bench_lane_cycles,134
cfb_fast,cell_area_um2,243778
cfb_fast,core_area_um2,4.63803e+06
cfb_fast,die_area_um2,4.78191e+06
cfb_fast,excepted_endpoints,2750
cfb_fast,exceptions,8
cfb_fast,hold_slack_ns,0.110495
cfb_fast,max_delays_ns,11.111
cfb_fast,period_ns,11.111
cfb_fast,power_mw,90.2131
cfb_fast,setup_slack_ns,0.901369
cfb_fast,synth_cells,18161
cfb_fast,timed_endpoints,20470
cfb_fast,wire_length_um,1.49108e+06
cfb_lp,bench_drive_latency_cycles,161
cfb_lp,bench_lane_cycles,134
cfb_lp,cell_area_um2,245937
cfb_lp,core_area_um2,4.63803e+06
cfb_lp,die_area_um2,4.78191e+06
cfb_lp,excepted_endpoints,2822
cfb_lp,exceptions,8
cfb_lp,hold_slack_ns,0.06609
cfb_lp,max_delays_ns,13.333
cfb_lp,period_ns,13.333
cfb_lp,power_mw,53.9778
cfb_lp,setup_slack_ns,1.45463
cfb_lp,synth_cells,17814
cfb_lp,timed_endpoints,20950
cfb_lp,wire_length_um,1.53243e+06
cfb_merged,bench_drive_latency_cycles,161
cfb_merged,bench_lane_cycles,134
cfb_merged,cell_area_um2,321844
cfb_merged,core_area_um2,2.23817e+06
cfb_merged,die_area_um2,2.33823e+06
cfb_merged,excepted_endpoints,2902
cfb_merged,exceptions,8
cfb_merged,hold_slack_ns,0.068524
cfb_merged,max_delays_ns,13.333
cfb_merged,period_ns,13.333
cfb_merged,power_mw,55.0723
cfb_merged,setup_slack_ns,1.84478
cfb_merged,synth_cells,23019
cfb_merged,timed_endpoints,32323
cfb_merged,wire_length_um,1.68389e+06
cfb_revb,bench_drive_latency_cycles,161
cfb_revb,bench_lane_cycles,134
cfb_revb,cell_area_um2,246368
cfb_revb,core_area_um2,4.63803e+06
cfb_revb,die_area_um2,4.78191e+06
cfb_revb,excepted_endpoints,2750
cfb_revb,exceptions,8
cfb_revb,hold_slack_ns,0.088772
cfb_revb,max_delays_ns,13.333
cfb_revb,period_ns,13.333
cfb_revb,power_mw,80.2235
cfb_revb,setup_slack_ns,2.1078
cfb_revb,synth_cells,17746
cfb_revb,timed_endpoints,20428
cfb_revb,wire_length_um,1.50349e+06
cfb_revc,bench_drive_latency_cycles,161
cfb_revc,bench_lane_cycles,134
cfb_revc,cell_area_um2,246368
cfb_revc,core_area_um2,4.63803e+06
cfb_revc,die_area_um2,4.78191e+06
cfb_revc,excepted_endpoints,2772
cfb_revc,exceptions,8
cfb_revc,hold_slack_ns,0.089214
cfb_revc,max_delays_ns,13.333
cfb_revc,period_ns,13.333
cfb_revc,power_mw,80.2249
cfb_revc,setup_slack_ns,2.1078
cfb_revc,synth_cells,17821
cfb_revc,timed_endpoints,20452
cfb_revc,wire_length_um,1.50872e+06
cfb_revd,bench_drive_latency_cycles,161
cfb_revd,bench_lane_cycles,134
cfb_revd,cell_area_um2,253521
cfb_revd,core_area_um2,4.63803e+06
cfb_revd,die_area_um2,4.78191e+06
cfb_revd,excepted_endpoints,2772
cfb_revd,exceptions,8
cfb_revd,hold_slack_ns,0.079027
cfb_revd,max_delays_ns,13.333
cfb_revd,period_ns,13.333
cfb_revd,power_mw,80.5262
cfb_revd,setup_slack_ns,1.97481
cfb_revd,synth_cells,17802
cfb_revd,timed_endpoints,20488
cfb_revd,wire_length_um,1.50009e+06
