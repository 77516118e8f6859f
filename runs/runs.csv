run,level,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,note
pole_place_1,hce_pole,3_6_place_repair_timing,-279.9,-2192.9,7.8,0.0989,not routed,7520,func and capture; all 8 misses are scan_out[k] from the lockup latches; without scan_out WNS +19.1 TNS 0
top_place_1,hce_top,3_6_place_repair_timing,-370.8,-4114.0,26.2,0.0981,not routed,89428,func and capture; misses are scan_out only; without scan_out WNS +33.1 TNS 0; placer free in the spine
top_place_2,hce_top,3_6_place_repair_timing,-395.2,-7114.5,31.9,0.0970,not routed,89638,spine regions in data-flow order; heat sum u_poleN/heat_value to u_sum.sum_value misses by 218.2 ps
pole_place_2,hce_pole,3_6_place_repair_timing,-278.5,-2193.0,7.8,0.0989,not routed,7527,dont-use list held in every repair step; misses are scan_out only; without scan_out WNS +21.2 TNS 0
top_place_3,hce_top,3_6_place_repair_timing,-590.8,-8249.4,30.5,0.0982,not routed,89700,abstract of pole_place_2; regions and dont-use; without scan_out WNS -237.3 TNS -3073.3 on the heat sum; u_tap.testctrl to scan_out[15:8] -257.5
