name,figure,value
cfb,bench_drive_latency_cycles,161
cfb,bench_lane_cycles,134
cfb,cell_area_um2,251226
cfb,core_area_um2,4.63803e+06
cfb,die_area_um2,4.78191e+06
cfb,excepted_endpoints,2724
cfb,exceptions,8
cfb,hold_slack_ns,0.069224
cfb,max_delays_ns,13.333
cfb,period_ns,13.333
cfb,power_mw,80.5312
cfb,setup_slack_ns,2.23994
cfb,synth_cells,17731
cfb,timed_endpoints,20383
cfb,wire_length_um,1.47818e+06
cfb_2lane,bench_drive_latency_cycles,221
cfb_2lane,bench_lane_cycles,194
cfb_2lane,cell_area_um2,185503
cfb_2lane,core_area_um2,3.25933e+06
cfb_2lane,die_area_um2,3.3801e+06
cfb_2lane,excepted_endpoints,2772
cfb_2lane,exceptions,8
cfb_2lane,hold_slack_ns,0.063915
cfb_2lane,max_delays_ns,13.333
cfb_2lane,period_ns,13.333
cfb_2lane,power_mw,43.6555
cfb_2lane,setup_slack_ns,2.28981
cfb_2lane,synth_cells,12798
cfb_2lane,timed_endpoints,16723
cfb_2lane,wire_length_um,981632
cfb_compact,bench_drive_latency_cycles,161
cfb_compact,bench_lane_cycles,134
cfb_compact,cell_area_um2,245372
cfb_compact,core_area_um2,3.21292e+06
cfb_compact,die_area_um2,3.33276e+06
cfb_compact,excepted_endpoints,2764
cfb_compact,exceptions,8
cfb_compact,hold_slack_ns,0.066159
cfb_compact,max_delays_ns,13.333
cfb_compact,period_ns,13.333
cfb_compact,power_mw,80.0678
cfb_compact,setup_slack_ns,2.34811
cfb_compact,synth_cells,17837
cfb_compact,timed_endpoints,20515
cfb_compact,wire_length_um,1.3691e+06
cfb_fast,bench_drive_latency_cycles,161
cfb_fast,bench_lane_cycles,134
cfb_fast,cell_area_um2,247841
cfb_fast,core_area_um2,4.63803e+06
cfb_fast,die_area_um2,4.78191e+06
cfb_fast,excepted_endpoints,2764
cfb_fast,exceptions,8
cfb_fast,hold_slack_ns,0.081644
cfb_fast,max_delays_ns,11.111
cfb_fast,period_ns,11.111
cfb_fast,power_mw,90.6836
cfb_fast,setup_slack_ns,0.840603
cfb_fast,synth_cells,18309
cfb_fast,timed_endpoints,20473
cfb_fast,wire_length_um,1.49228e+06
cfb_lp,bench_drive_latency_cycles,161
cfb_lp,bench_lane_cycles,134
cfb_lp,cell_area_um2,243358
cfb_lp,core_area_um2,4.63803e+06
cfb_lp,die_area_um2,4.78191e+06
cfb_lp,excepted_endpoints,2836
cfb_lp,exceptions,8
cfb_lp,hold_slack_ns,0.076974
cfb_lp,max_delays_ns,13.333
cfb_lp,period_ns,13.333
cfb_lp,power_mw,53.5464
cfb_lp,setup_slack_ns,1.05892
cfb_lp,synth_cells,17860
cfb_lp,timed_endpoints,20710
cfb_lp,wire_length_um,1.53489e+06
cfb_merged,bench_drive_latency_cycles,161
cfb_merged,bench_lane_cycles,134
cfb_merged,cell_area_um2,315962
cfb_merged,core_area_um2,2.23817e+06
cfb_merged,die_area_um2,2.33823e+06
cfb_merged,excepted_endpoints,2916
cfb_merged,exceptions,8
cfb_merged,hold_slack_ns,0.068857
cfb_merged,max_delays_ns,13.333
cfb_merged,period_ns,13.333
cfb_merged,power_mw,54.3582
cfb_merged,setup_slack_ns,1.23406
cfb_merged,synth_cells,22781
cfb_merged,timed_endpoints,32326
cfb_merged,wire_length_um,1.62109e+06
cfb_revb,bench_drive_latency_cycles,161
cfb_revb,bench_lane_cycles,134
cfb_revb,cell_area_um2,251226
cfb_revb,core_area_um2,4.63803e+06
cfb_revb,die_area_um2,4.78191e+06
cfb_revb,excepted_endpoints,2764
cfb_revb,exceptions,8
cfb_revb,hold_slack_ns,0.071462
cfb_revb,max_delays_ns,13.333
cfb_revb,period_ns,13.333
cfb_revb,power_mw,80.4923
cfb_revb,setup_slack_ns,2.23931
cfb_revb,synth_cells,17837
cfb_revb,timed_endpoints,20431
cfb_revb,wire_length_um,1.48632e+06
cfb_revc,bench_drive_latency_cycles,161
cfb_revc,bench_lane_cycles,134
cfb_revc,cell_area_um2,251226
cfb_revc,core_area_um2,4.63803e+06
cfb_revc,die_area_um2,4.78191e+06
cfb_revc,excepted_endpoints,2786
cfb_revc,exceptions,8
cfb_revc,hold_slack_ns,0.071611
cfb_revc,max_delays_ns,13.333
cfb_revc,period_ns,13.333
cfb_revc,power_mw,80.4941
cfb_revc,setup_slack_ns,2.23874
cfb_revc,synth_cells,17724
cfb_revc,timed_endpoints,20455
cfb_revc,wire_length_um,1.49066e+06
cfb_revd,bench_drive_latency_cycles,161
cfb_revd,bench_lane_cycles,134
cfb_revd,cell_area_um2,243659
cfb_revd,core_area_um2,4.63803e+06
cfb_revd,die_area_um2,4.78191e+06
cfb_revd,excepted_endpoints,2786
cfb_revd,exceptions,8
cfb_revd,hold_slack_ns,0.086582
cfb_revd,max_delays_ns,13.333
cfb_revd,period_ns,13.333
cfb_revd,power_mw,80.047
cfb_revd,setup_slack_ns,1.36175
cfb_revd,synth_cells,17774
cfb_revd,timed_endpoints,20491
cfb_revd,wire_length_um,1.51364e+06
