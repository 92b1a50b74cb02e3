name,figure,value
sad_lane,bench_cycles_per_result,29
sad_lane,cell_area_um2,361692
sad_lane,core_area_um2,1.04893e+06
sad_lane,die_area_um2,1.07882e+06
sad_lane,excepted_endpoints,0
sad_lane,exceptions,3
sad_lane,hold_slack_ns,0.120524
sad_lane,period_ns,7.5
sad_lane,power_mw,33.713
sad_lane,setup_slack_ns,0.788351
sad_lane,synth_cells,18366
sad_lane,timed_endpoints,14427
sad_lane,wire_length_um,1.1765e+06
