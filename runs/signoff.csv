name,figure,value
cfb,bench_drive_latency_cycles,161
cfb,bench_lane_cycles,134
cfb,cell_area_um2,262827
cfb,core_area_um2,4.63803e+06
cfb,die_area_um2,4.78191e+06
cfb,excepted_endpoints,2702
cfb,exceptions,8
cfb,hold_slack_ns,0.081372
cfb,max_delays_ns,13.333
cfb,period_ns,13.333
cfb,power_mw,81.9888
cfb,setup_slack_ns,2.14323
cfb,synth_cells,17873
cfb,timed_endpoints,20671
cfb,wire_length_um,1.55686e+06
