name,figure,value
sad_lane,bench_cycles_per_result,29
sad_lane,cell_area_um2,354037
sad_lane,core_area_um2,1.04893e+06
sad_lane,die_area_um2,1.07882e+06
sad_lane,excepted_endpoints,0
sad_lane,exceptions,3
sad_lane,hold_slack_ns,0.099343
sad_lane,period_ns,7.5
sad_lane,power_mw,33.5001
sad_lane,setup_slack_ns,0.721314
sad_lane,synth_cells,18368
sad_lane,timed_endpoints,14431
sad_lane,wire_length_um,1.18043e+06
sad_lane_150mhz,bench_cycles_per_result,29
sad_lane_150mhz,cell_area_um2,364765
sad_lane_150mhz,core_area_um2,1.05105e+06
sad_lane_150mhz,die_area_um2,1.07991e+06
sad_lane_150mhz,excepted_endpoints,0
sad_lane_150mhz,exceptions,3
sad_lane_150mhz,hold_slack_ns,0.094801
sad_lane_150mhz,period_ns,6.666
sad_lane_150mhz,power_mw,38.2016
sad_lane_150mhz,setup_slack_ns,0.353125
sad_lane_150mhz,synth_cells,18385
sad_lane_150mhz,timed_endpoints,14431
sad_lane_150mhz,wire_length_um,1.17037e+06
sad_lane_compact,bench_cycles_per_result,29
sad_lane_compact,cell_area_um2,353997
sad_lane_compact,core_area_um2,1.05105e+06
sad_lane_compact,die_area_um2,1.07991e+06
sad_lane_compact,excepted_endpoints,0
sad_lane_compact,exceptions,3
sad_lane_compact,hold_slack_ns,0.102543
sad_lane_compact,period_ns,7.5
sad_lane_compact,power_mw,33.173
sad_lane_compact,setup_slack_ns,0.820077
sad_lane_compact,synth_cells,18368
sad_lane_compact,timed_endpoints,14431
sad_lane_compact,wire_length_um,1.16711e+06
sad_lane_low_power,bench_cycles_per_result,29
sad_lane_low_power,cell_area_um2,366766
sad_lane_low_power,core_area_um2,1.05105e+06
sad_lane_low_power,die_area_um2,1.07991e+06
sad_lane_low_power,excepted_endpoints,0
sad_lane_low_power,exceptions,3
sad_lane_low_power,hold_slack_ns,0.105607
sad_lane_low_power,period_ns,6.666
sad_lane_low_power,power_mw,28.3607
sad_lane_low_power,setup_slack_ns,0.297332
sad_lane_low_power,synth_cells,18420
sad_lane_low_power,timed_endpoints,14631
sad_lane_low_power,wire_length_um,1.18972e+06
sad_lane_mbist,bench_cycles_per_result,29
sad_lane_mbist,bench_mbist_cycles,6175
sad_lane_mbist,cell_area_um2,376940
sad_lane_mbist,core_area_um2,1.05105e+06
sad_lane_mbist,die_area_um2,1.07991e+06
sad_lane_mbist,excepted_endpoints,4
sad_lane_mbist,exceptions,4
sad_lane_mbist,hold_slack_ns,0.101839
sad_lane_mbist,max_delays_ns,6.441
sad_lane_mbist,period_ns,6.666
sad_lane_mbist,power_mw,28.7173
sad_lane_mbist,setup_slack_ns,0.342057
sad_lane_mbist,synth_cells,18986
sad_lane_mbist,timed_endpoints,15995
sad_lane_mbist,wire_length_um,1.2869e+06
sad_top,bench_cycles_per_result,29
sad_top,cell_area_um2,289807
sad_top,core_area_um2,6.21673e+06
sad_top,die_area_um2,6.47844e+06
sad_top,excepted_endpoints,4499
sad_top,exceptions,11
sad_top,hold_slack_ns,0.054459
sad_top,max_delays_ns,7.5
sad_top,period_ns,7.5
sad_top,power_mw,150.927
sad_top,setup_slack_ns,1.39938
sad_top,synth_cells,7740
sad_top,timed_endpoints,18473
sad_top,wire_length_um,1.8457e+06
sad_top_150mhz,bench_cycles_per_result,29
sad_top_150mhz,cell_area_um2,305953
sad_top_150mhz,core_area_um2,5.45452e+06
sad_top_150mhz,die_area_um2,5.69994e+06
sad_top_150mhz,excepted_endpoints,4641
sad_top_150mhz,exceptions,11
sad_top_150mhz,hold_slack_ns,0.030843
sad_top_150mhz,max_delays_ns,6.666
sad_top_150mhz,period_ns,6.666
sad_top_150mhz,power_mw,173.245
sad_top_150mhz,setup_slack_ns,0.177002
sad_top_150mhz,synth_cells,7936
sad_top_150mhz,timed_endpoints,18820
sad_top_150mhz,wire_length_um,1.9816e+06
sad_top_compact,bench_cycles_per_result,29
sad_top_compact,cell_area_um2,293062
sad_top_compact,core_area_um2,5.45452e+06
sad_top_compact,die_area_um2,5.69994e+06
sad_top_compact,excepted_endpoints,4499
sad_top_compact,exceptions,11
sad_top_compact,hold_slack_ns,0.039916
sad_top_compact,max_delays_ns,7.5
sad_top_compact,period_ns,7.5
sad_top_compact,power_mw,150.098
sad_top_compact,setup_slack_ns,1.13746
sad_top_compact,synth_cells,7709
sad_top_compact,timed_endpoints,18473
sad_top_compact,wire_length_um,1.84459e+06
sad_top_eco1,bench_cycles_per_result,29
sad_top_eco1,cell_area_um2,298222
sad_top_eco1,core_area_um2,5.45452e+06
sad_top_eco1,die_area_um2,5.69994e+06
sad_top_eco1,excepted_endpoints,4645
sad_top_eco1,exceptions,11
sad_top_eco1,hold_slack_ns,0.040308
sad_top_eco1,max_delays_ns,7.5
sad_top_eco1,period_ns,7.5
sad_top_eco1,power_mw,150.233
sad_top_eco1,setup_slack_ns,0.643457
sad_top_eco1,synth_cells,7912
sad_top_eco1,timed_endpoints,18826
sad_top_eco1,wire_length_um,1.90031e+06
sad_top_eco2,bench_cycles_per_result,29
sad_top_eco2,cell_area_um2,305953
sad_top_eco2,core_area_um2,5.45452e+06
sad_top_eco2,die_area_um2,5.69994e+06
sad_top_eco2,excepted_endpoints,4644
sad_top_eco2,exceptions,11
sad_top_eco2,hold_slack_ns,0.03085
sad_top_eco2,max_delays_ns,6.666
sad_top_eco2,period_ns,6.666
sad_top_eco2,power_mw,173.246
sad_top_eco2,setup_slack_ns,0.177002
sad_top_eco2,synth_cells,7943
sad_top_eco2,timed_endpoints,18827
sad_top_eco2,wire_length_um,1.98254e+06
sad_top_low_power,bench_cycles_per_result,29
sad_top_low_power,cell_area_um2,307777
sad_top_low_power,core_area_um2,5.45452e+06
sad_top_low_power,die_area_um2,5.69994e+06
sad_top_low_power,excepted_endpoints,4644
sad_top_low_power,exceptions,11
sad_top_low_power,hold_slack_ns,0.027848
sad_top_low_power,max_delays_ns,6.666
sad_top_low_power,period_ns,6.666
sad_top_low_power,power_mw,133.939
sad_top_low_power,setup_slack_ns,0.077029
sad_top_low_power,synth_cells,7949
sad_top_low_power,timed_endpoints,18827
sad_top_low_power,wire_length_um,1.94806e+06
sad_top_mbist,bench_cycles_per_result,29
sad_top_mbist,bench_mbist_cycles,6175
sad_top_mbist,cell_area_um2,335954
sad_top_mbist,core_area_um2,5.45452e+06
sad_top_mbist,die_area_um2,5.69994e+06
sad_top_mbist,excepted_endpoints,5136
sad_top_mbist,exceptions,12
sad_top_mbist,hold_slack_ns,0.016761
sad_top_mbist,max_delays_ns,13.107
sad_top_mbist,period_ns,6.666
sad_top_mbist,power_mw,136.709
sad_top_mbist,setup_slack_ns,0.38704
sad_top_mbist,synth_cells,8524
sad_top_mbist,timed_endpoints,20305
sad_top_mbist,wire_length_um,2.17115e+06
