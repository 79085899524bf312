name,figure,value
sgt,bench_blocks_per_kcycle,992.6
sgt,bench_lanes,8
sgt,cell_area_um2,15313.9
sgt,core_area_um2,69285.9
sgt,die_area_um2,72554.2
sgt,eight_lane_blocks_per_kcycle,992.6
sgt,excepted_endpoints,648
sgt,exceptions,14
sgt,hold_slack_ns,0.002912
sgt,max_delays_ns,0.9
sgt,period_ns,0.909
sgt,power_mw,142.055
sgt,setup_slack_ns,0.012446
sgt,synth_cells,94620
sgt,timed_endpoints,94128
sgt,wire_length_um,996467
sgt_eco,bench_blocks_per_kcycle,992.6
sgt_eco,bench_lanes,8
sgt_eco,cell_area_um2,18362.4
sgt_eco,core_area_um2,69285.9
sgt_eco,die_area_um2,72554.2
sgt_eco,eco_start_cells_moved,48780
sgt_eco,eco_start_cells_resized,52862
sgt_eco,eight_lane_blocks_per_kcycle,992.6
sgt_eco,excepted_endpoints,648
sgt_eco,exceptions,14
sgt_eco,hold_slack_ns,0.000608
sgt_eco,max_delays_ns,0.9
sgt_eco,period_ns,0.909
sgt_eco,power_mw,146.889
sgt_eco,setup_slack_ns,0.012867
sgt_eco,synth_cells,94620
sgt_eco,timed_endpoints,94128
sgt_eco,wire_length_um,1.29232e+06
