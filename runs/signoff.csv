name,figure,value
vfe-base,bench_lanes,20
vfe-base,bench_vector_cycles,8192
vfe-base,cell_area_um2,523595
vfe-base,core_area_um2,3.53191e+06
vfe-base,die_area_um2,3.63044e+06
vfe-base,die_aspect,1.48935
vfe-base,excepted_endpoints,1206
vfe-base,exceptions,10
vfe-base,hold_slack_ns,0.050391
vfe-base,lane_cycles_per_vector,163840
vfe-base,max_delays_ns,12.5
vfe-base,period_ns,12.5
vfe-base,power_mw,115.318
vfe-base,setup_slack_ns,0.643272
vfe-base,synth_cells,63781
vfe-base,timed_endpoints,28000
vfe-base,wire_length_um,2.31737e+06
