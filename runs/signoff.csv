name,figure,value
sgt,bench_blocks_per_kcycle,992.6
sgt,bench_lanes,8
sgt,cell_area_um2,16072.2
sgt,core_area_um2,69285.9
sgt,die_area_um2,72554.2
sgt,eight_lane_blocks_per_kcycle,992.6
sgt,excepted_endpoints,656
sgt,exceptions,14
sgt,hold_slack_ns,0.004656
sgt,max_delays_ns,0.9
sgt,period_ns,0.909
sgt,power_mw,141.737
sgt,setup_slack_ns,0.017032
sgt,synth_cells,98760
sgt,timed_endpoints,95852
sgt,wire_length_um,1.03355e+06
sgt_eco,bench_blocks_per_kcycle,992.6
sgt_eco,bench_lanes,8
sgt_eco,cell_area_um2,18922.5
sgt_eco,core_area_um2,69285.9
sgt_eco,die_area_um2,72554.2
sgt_eco,eco_start_cells_moved,49951
sgt_eco,eco_start_cells_resized,54532
sgt_eco,eight_lane_blocks_per_kcycle,992.6
sgt_eco,excepted_endpoints,656
sgt_eco,exceptions,14
sgt_eco,hold_slack_ns,0.002086
sgt_eco,max_delays_ns,0.9
sgt_eco,period_ns,0.909
sgt_eco,power_mw,145.201
sgt_eco,setup_slack_ns,0.014104
sgt_eco,synth_cells,98760
sgt_eco,timed_endpoints,95852
sgt_eco,wire_length_um,1.30632e+06
