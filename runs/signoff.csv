name,figure,value
hce_pole,bench_bist_cycles,9340
hce_pole,bench_dense_cycles_per_shot,24
hce_pole,bench_lanes,4
hce_pole,bench_sparse_cycles_per_shot,4
hce_pole,bench_wordshare_cycles_per_shot,4
hce_pole,cell_area_um2,6498.52
hce_pole,core_area_um2,13858
hce_pole,die_area_um2,14371.2
hce_pole,excepted_endpoints,0
hce_pole,exceptions,10
hce_pole,hold_slack_ns,0.012281
hce_pole,period_ns,0.909
hce_pole,power_mw,25.1967
hce_pole,setup_slack_ns,0.01397
hce_pole,synth_cells,37806
hce_pole,timed_endpoints,60592
hce_pole,wire_length_um,309897
hce_top,bench_bist_cycles,9340
hce_top,bench_dense_cycles_per_shot,24
hce_top,bench_lanes,4
hce_top,bench_sparse_cycles_per_shot,4
hce_top,bench_wordshare_cycles_per_shot,4
hce_top,cell_area_um2,3782.66
hce_top,core_area_um2,100662
hce_top,die_area_um2,102175
hce_top,excepted_endpoints,1040
hce_top,exceptions,14
hce_top,hold_slack_ns,0.00732
hce_top,max_delays_ns,30.909
hce_top,period_ns,0.909
hce_top,power_mw,153.757
hce_top,setup_slack_ns,0.042788
hce_top,sparse_rate_vs_lanes,1
hce_top,synth_cells,13983
hce_top,timed_endpoints,47620
hce_top,wire_length_um,245430
hce_top,wordshare_rate_vs_lanes,1
hce_top_eco1,bench_bist_cycles,9340
hce_top_eco1,bench_dense_cycles_per_shot,24
hce_top_eco1,bench_lanes,4
hce_top_eco1,bench_sparse_cycles_per_shot,4
hce_top_eco1,bench_wordshare_cycles_per_shot,4
hce_top_eco1,cell_area_um2,3782.17
hce_top_eco1,core_area_um2,100662
hce_top_eco1,die_area_um2,102175
hce_top_eco1,excepted_endpoints,1040
hce_top_eco1,exceptions,14
hce_top_eco1,hold_slack_ns,0.000454
hce_top_eco1,max_delays_ns,30.909
hce_top_eco1,period_ns,0.909
hce_top_eco1,power_mw,153.877
hce_top_eco1,setup_slack_ns,0.006358
hce_top_eco1,sparse_rate_vs_lanes,1
hce_top_eco1,synth_cells,14134
hce_top_eco1,timed_endpoints,47916
hce_top_eco1,wire_length_um,265593
hce_top_eco1,wordshare_rate_vs_lanes,1
