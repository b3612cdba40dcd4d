name,figure,value
sculptor_lane,bench_cycles_per_tile,128
sculptor_lane,bench_cycles_per_tile_a,128
sculptor_lane,bench_cycles_per_tile_b,128
sculptor_lane,cell_area_um2,6709.66
sculptor_lane,core_area_um2,12875.8
sculptor_lane,die_area_um2,13411.1
sculptor_lane,excepted_endpoints,0
sculptor_lane,exceptions,4
sculptor_lane,hold_slack_ns,-0.001457
sculptor_lane,period_ns,0.909
sculptor_lane,power_mw,27.1525
sculptor_lane,setup_slack_ns,-0.013797
sculptor_lane,synth_cells,31662
sculptor_lane,timed_endpoints,39808
sculptor_lane,wire_length_um,255880
