name,figure,value
sgt,bench_blocks_per_kcycle,992.6
sgt,bench_lanes,8
sgt,cell_area_um2,15313.8
sgt,core_area_um2,69285.9
sgt,die_area_um2,72554.2
sgt,eight_lane_blocks_per_kcycle,992.6
sgt,excepted_endpoints,648
sgt,exceptions,14
sgt,hold_slack_ns,0.009159
sgt,max_delays_ns,0.9
sgt,period_ns,0.909
sgt,power_mw,142.063
sgt,setup_slack_ns,0.043432
sgt,synth_cells,94620
sgt,timed_endpoints,94128
sgt,wire_length_um,996569
