name,figure,value
sad_lane,bench_cycles_per_result,29
sad_lane,cell_area_um2,363539
sad_lane,core_area_um2,1.04893e+06
sad_lane,die_area_um2,1.07882e+06
sad_lane,excepted_endpoints,0
sad_lane,exceptions,3
sad_lane,hold_slack_ns,0.124645
sad_lane,period_ns,7.5
sad_lane,power_mw,33.6824
sad_lane,setup_slack_ns,0.573377
sad_lane,synth_cells,18368
sad_lane,timed_endpoints,14431
sad_lane,wire_length_um,1.1848e+06
sad_top,bench_cycles_per_result,29
sad_top,cell_area_um2,322707
sad_top,core_area_um2,6.21673e+06
sad_top,die_area_um2,6.47844e+06
sad_top,excepted_endpoints,4499
sad_top,exceptions,11
sad_top,hold_slack_ns,0.105779
sad_top,max_delays_ns,7.5
sad_top,period_ns,7.5
sad_top,power_mw,153.119
sad_top,setup_slack_ns,0.985369
sad_top,synth_cells,7714
sad_top,timed_endpoints,18473
sad_top,wire_length_um,1.86452e+06
