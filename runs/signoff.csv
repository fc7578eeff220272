name,figure,value
baroda_cei,bench_first_coef_cycles,1175
baroda_cei,bench_lanes,1
baroda_cei,bench_set_cycles,3221
baroda_cei,cell_area_um2,12400.6
baroda_cei,core_area_um2,35290.6
baroda_cei,die_area_um2,37035.5
baroda_cei,excepted_endpoints,8
baroda_cei,exceptions,7
baroda_cei,hold_slack_ns,0.009945
baroda_cei,max_delays_ns,2.14286
baroda_cei,period_ns,0.714286
baroda_cei,power_mw,104.349
baroda_cei,set_cycles_over_bound,-77
baroda_cei,setup_slack_ns,0.028875
baroda_cei,synth_cells,76822
baroda_cei,timed_endpoints,65977
baroda_cei,wire_length_um,539491
baroda_cei_1500,bench_first_coef_cycles,1175
baroda_cei_1500,bench_lanes,1
baroda_cei_1500,bench_set_cycles,3221
baroda_cei_1500,cell_area_um2,12395.1
baroda_cei_1500,core_area_um2,35290.6
baroda_cei_1500,die_area_um2,37035.5
baroda_cei_1500,excepted_endpoints,8
baroda_cei_1500,exceptions,7
baroda_cei_1500,hold_slack_ns,0.007962
baroda_cei_1500,max_delays_ns,2
baroda_cei_1500,period_ns,0.666667
baroda_cei_1500,power_mw,111.597
baroda_cei_1500,set_cycles_over_bound,-77
baroda_cei_1500,setup_slack_ns,0.018701
baroda_cei_1500,synth_cells,76688
baroda_cei_1500,timed_endpoints,65977
baroda_cei_1500,wire_length_um,534120
baroda_cei_1500_eco,bench_first_coef_cycles,1175
baroda_cei_1500_eco,bench_lanes,1
baroda_cei_1500_eco,bench_set_cycles,3221
baroda_cei_1500_eco,cell_area_um2,12395.1
baroda_cei_1500_eco,cells_added_moved,0
baroda_cei_1500_eco,core_area_um2,35290.6
baroda_cei_1500_eco,die_area_um2,37035.5
baroda_cei_1500_eco,excepted_endpoints,8
baroda_cei_1500_eco,exceptions,7
baroda_cei_1500_eco,hold_slack_ns,0.007962
baroda_cei_1500_eco,max_delays_ns,2
baroda_cei_1500_eco,period_ns,0.666667
baroda_cei_1500_eco,power_mw,111.6
baroda_cei_1500_eco,set_cycles_over_bound,-77
baroda_cei_1500_eco,setup_slack_ns,0.018701
baroda_cei_1500_eco,synth_cells,78404
baroda_cei_1500_eco,timed_endpoints,65981
baroda_cei_1500_eco,wire_length_um,534660
baroda_cei_eco,bench_first_coef_cycles,1175
baroda_cei_eco,bench_lanes,1
baroda_cei_eco,bench_set_cycles,3221
baroda_cei_eco,cell_area_um2,12400.6
baroda_cei_eco,cells_added_moved,0
baroda_cei_eco,core_area_um2,35290.6
baroda_cei_eco,die_area_um2,37035.5
baroda_cei_eco,excepted_endpoints,8
baroda_cei_eco,exceptions,7
baroda_cei_eco,hold_slack_ns,0.009945
baroda_cei_eco,max_delays_ns,2.14286
baroda_cei_eco,period_ns,0.714286
baroda_cei_eco,power_mw,104.352
baroda_cei_eco,set_cycles_over_bound,-77
baroda_cei_eco,setup_slack_ns,0.029123
baroda_cei_eco,synth_cells,77297
baroda_cei_eco,timed_endpoints,65981
baroda_cei_eco,wire_length_um,540096
