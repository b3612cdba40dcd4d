name,figure,value
sculptor,bench_cycles_per_tile,128
sculptor,bench_cycles_per_tile_a,128
sculptor,bench_cycles_per_tile_b,128
sculptor,cell_area_um2,11296.1
sculptor,core_area_um2,130006
sculptor,die_area_um2,131601
sculptor,excepted_endpoints,46371
sculptor,exceptions,15
sculptor,hold_slack_ns,-0.007984
sculptor,max_delays_ns,10.909
sculptor,period_ns,0.909
sculptor,power_mw,274.235
sculptor,setup_slack_ns,-0.044665
sculptor,synth_cells,47056
sculptor,timed_endpoints,83890
sculptor,wire_length_um,1.35113e+06
sculptor_lane,bench_cycles_per_tile,128
sculptor_lane,bench_cycles_per_tile_a,128
sculptor_lane,bench_cycles_per_tile_b,128
sculptor_lane,cell_area_um2,6277.56
sculptor_lane,core_area_um2,12875.8
sculptor_lane,die_area_um2,13411.1
sculptor_lane,excepted_endpoints,0
sculptor_lane,exceptions,3
sculptor_lane,hold_slack_ns,0.007345
sculptor_lane,period_ns,0.909
sculptor_lane,power_mw,27.3283
sculptor_lane,setup_slack_ns,0.006079
sculptor_lane,synth_cells,31662
sculptor_lane,timed_endpoints,51053
sculptor_lane,wire_length_um,252135
sculptor_lane_eco,bench_cycles_per_tile,128
sculptor_lane_eco,bench_cycles_per_tile_a,128
sculptor_lane_eco,bench_cycles_per_tile_b,128
sculptor_lane_eco,cell_area_um2,6277.56
sculptor_lane_eco,core_area_um2,12875.8
sculptor_lane_eco,die_area_um2,13411.1
sculptor_lane_eco,excepted_endpoints,0
sculptor_lane_eco,exceptions,3
sculptor_lane_eco,hold_slack_ns,0.007345
sculptor_lane_eco,period_ns,0.909
sculptor_lane_eco,power_mw,27.3283
sculptor_lane_eco,setup_slack_ns,0.006079
sculptor_lane_eco,synth_cells,31662
sculptor_lane_eco,timed_endpoints,51053
sculptor_lane_eco,wire_length_um,252135
