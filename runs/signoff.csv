name,figure,value
hce_pole,bench_bist_cycles,9330
hce_pole,bench_dense_cycles_per_shot,24
hce_pole,bench_lanes,4
hce_pole,bench_sparse_cycles_per_shot,4
hce_pole,bench_wordshare_cycles_per_shot,4
hce_pole,cell_area_um2,6237.91
hce_pole,core_area_um2,13858
hce_pole,die_area_um2,14371.2
hce_pole,excepted_endpoints,0
hce_pole,exceptions,10
hce_pole,hold_slack_ns,0.009952
hce_pole,period_ns,1
hce_pole,power_mw,22.9399
hce_pole,setup_slack_ns,0.025194
hce_pole,synth_cells,35750
hce_pole,timed_endpoints,60166
hce_pole,wire_length_um,298098
hce_top,bench_bist_cycles,9330
hce_top,bench_dense_cycles_per_shot,24
hce_top,bench_lanes,4
hce_top,bench_sparse_cycles_per_shot,4
hce_top,bench_wordshare_cycles_per_shot,4
hce_top,cell_area_um2,3666.21
hce_top,core_area_um2,100662
hce_top,die_area_um2,102175
hce_top,excepted_endpoints,1040
hce_top,exceptions,14
hce_top,hold_slack_ns,0.006443
hce_top,max_delays_ns,31
hce_top,period_ns,1
hce_top,power_mw,139.785
hce_top,setup_slack_ns,0.064836
hce_top,sparse_rate_vs_lanes,1
hce_top,synth_cells,13440
hce_top,timed_endpoints,47624
hce_top,wire_length_um,249543
hce_top,wordshare_rate_vs_lanes,1
hce_top_eco1,bench_bist_cycles,9330
hce_top_eco1,bench_dense_cycles_per_shot,24
hce_top_eco1,bench_lanes,4
hce_top_eco1,bench_sparse_cycles_per_shot,4
hce_top_eco1,bench_wordshare_cycles_per_shot,4
hce_top_eco1,cell_area_um2,3687.19
hce_top_eco1,core_area_um2,100662
hce_top_eco1,die_area_um2,102175
hce_top_eco1,excepted_endpoints,1040
hce_top_eco1,exceptions,14
hce_top_eco1,hold_slack_ns,0.006197
hce_top_eco1,max_delays_ns,31
hce_top_eco1,period_ns,1
hce_top_eco1,power_mw,139.838
hce_top_eco1,setup_slack_ns,0.051344
hce_top_eco1,sparse_rate_vs_lanes,1
hce_top_eco1,synth_cells,13500
hce_top_eco1,timed_endpoints,47792
hce_top_eco1,wire_length_um,256925
hce_top_eco1,wordshare_rate_vs_lanes,1
