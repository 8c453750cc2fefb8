name,figure,value
bcenc_slice,bench_slice_tile_cycles,2088
bcenc_slice,cell_area_um2,9294.44
bcenc_slice,core_area_um2,26101.9
bcenc_slice,die_area_um2,27517.7
bcenc_slice,excepted_endpoints,0
bcenc_slice,exceptions,3
bcenc_slice,hold_slack_ns,0.006615
bcenc_slice,period_ns,0.943
bcenc_slice,power_mw,48.7257
bcenc_slice,setup_slack_ns,0.027018
bcenc_slice,synth_cells,60813
bcenc_slice,timed_endpoints,47836
bcenc_slice,wire_length_um,347121
bcenc_top,bench_slice_tile_cycles,2088
bcenc_top,cell_area_um2,6711.83
bcenc_top,core_area_um2,312005
bcenc_top,die_area_um2,314476
bcenc_top,excepted_endpoints,646
bcenc_top,exceptions,12
bcenc_top,hold_slack_ns,0.002037
bcenc_top,max_delays_ns,10.943
bcenc_top,period_ns,0.943
bcenc_top,power_mw,400.492
bcenc_top,setup_slack_ns,0.006534
bcenc_top,synth_cells,30368
bcenc_top,timed_endpoints,39354
bcenc_top,wire_length_um,726054
bcenc_top_eco,bench_slice_tile_cycles,2088
bcenc_top_eco,cell_area_um2,6712.17
bcenc_top_eco,core_area_um2,312005
bcenc_top_eco,die_area_um2,314476
bcenc_top_eco,eco_cell_share,0.00441644
bcenc_top_eco,excepted_endpoints,646
bcenc_top_eco,exceptions,12
bcenc_top_eco,hold_slack_ns,0.002329
bcenc_top_eco,max_delays_ns,10.943
bcenc_top_eco,period_ns,0.943
bcenc_top_eco,power_mw,400.472
bcenc_top_eco,setup_slack_ns,0.01526
bcenc_top_eco,synth_cells,30368
bcenc_top_eco,timed_endpoints,39354
bcenc_top_eco,wire_length_um,726638
