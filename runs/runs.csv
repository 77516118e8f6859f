run,level,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,note
pole_place_1,hce_pole,3_6_place_repair_timing,-279.9,-2192.9,7.8,0.0989,not routed,7520,func and capture; all 8 misses are scan_out[k] from the lockup latches; without scan_out WNS +19.1 TNS 0
top_place_1,hce_top,3_6_place_repair_timing,-370.8,-4114.0,26.2,0.0981,not routed,89428,func and capture; misses are scan_out only; without scan_out WNS +33.1 TNS 0; placer free in the spine
top_place_2,hce_top,3_6_place_repair_timing,-395.2,-7114.5,31.9,0.0970,not routed,89638,spine regions in data-flow order; heat sum u_poleN/heat_value to u_sum.sum_value misses by 218.2 ps
pole_place_2,hce_pole,3_6_place_repair_timing,-278.5,-2193.0,7.8,0.0989,not routed,7527,dont-use list held in every repair step; misses are scan_out only; without scan_out WNS +21.2 TNS 0
top_place_3,hce_top,3_6_place_repair_timing,-590.8,-8249.4,30.5,0.0982,not routed,89700,abstract of pole_place_2; regions and dont-use; without scan_out WNS -237.3 TNS -3073.3 on the heat sum; u_tap.testctrl to scan_out[15:8] -257.5
pole_place_3,hce_pole,3_6_place_repair_timing,-278.5,-2193.0,7.8,0.0989,not routed,7527,lockup latches joined to the supplies; same figures as pole_place_2
top_place_4,hce_top,3_6_place_repair_timing,-505.2,-33184.2,14.3,0.0972,not routed,90139,RTL cc6fd47 (heats registered at the spine); regions on every unit; without scan_out WNS -346.5 TNS -28346.0
top_place_4_free,hce_top,3_6_place_repair_timing,-381.8,-5461.1,28.9,0.0990,not routed,n/a,same netlist without regions; without scan_out WNS -126.2 TNS -1438.4 (rst_n to u_regs.resp_rdata)
top_place_5,hce_top,3_6_place_repair_timing,-456.2,-6451.6,26.7,0.0979,not routed,89657,regions on the two shot queues only; without scan_out WNS -117.9 TNS -2017.1; misses rst_n to u_regs.resp_rdata and u_pwl edge 14 to 17
pole_route_1,hce_pole,6_final,20.0,0.0,6.3,0,6,7932,first routed run; 6 M4 spacing violations where stacked memories abut; flow SDC scan_out budget 0 after scan_en to scan_out -436.6 ps at the tree
pole_route_2,hce_pole,6_final,20.8,0.0,5.7,0,0,7878,memories 0.48 um apart; sign-off subset: slack pass; electrical fails port_buffers on scan_out[7:0]
pole_route_3,hce_pole,6_final,25.3,0.0,8.9,1 edge,0,7929,BUFx4 at each scan_out; every mode met at slow and fast
pole_route_4,hce_pole,6_final,17.9,0.0,6.1,1 edge,0,7903,flow SDC keeps scan_in budget; sign-off subset: slack and electrical pass; clocks fails clock-pin slew 73.1 ps at TT on 144 pins of memory leaves
pole_route_5,hce_pole,6_final,19.6,0.0,8.8,1 edge,0,7871,memory clock pins on copies of their leaf buffers; sign-off subset clocks slack electrical pass; eq-pole passes
top_route_1,hce_top,5_1_grt stopped,-84.4,-474.0,2.3,187648 tracks,not routed,n/a,regions on the shot queues; spine horizontal tracks 3 to 1 over; run stopped in global route
top_route_2,hce_top,5_1_grt,-53.2,-95.0,9.6,115 edges,not routed,n/a,free placement density 0.45; overflow at the south channel mouths; layer adjustment 0.15 chosen by probe
top_route_3,hce_top,6_final,-51.0,-100.6,9.8,1 edge,0,90192,func slow -189.3 ps on partition scan_in and clk-to-aclk lockup SI paths; GDS holds six hce_pole
top_route_4,hce_top,6_final,38.0,0.0,9.0,10 edges,0,90041,scan_in budget in flow SDC; aclk delayed 5 cells to clk; every mode met; sign-off subset slack clocks electrical pass
top_route_5,hce_top,6_final,38.8,0.0,9.2,3 edges,0,89989,abstract of pole_route_5; aclk delayed 6 cells; every mode met at slow and fast
pole_route_6,hce_pole,6_final,19.6,0.0,8.8,0,0,7871,memory clock buffer nets named apart from their instances; whole sign-off run SIGNOFF PASS
top_route_6,hce_top,6_final,50.8,0.0,7.9,1 edge,0,90219,TAP tck clock gates keep SE low; gate-level shift 192 of 192; hold buffers 11.05% of cell area against under 8%
top_route_7,hce_top,6_final,26.1,0.0,6.8,1 edge,0,89555,HB delay cells freed for hold repair; hold buffers 4.77% of cell area; clock root net named apart; capture drop top 9.4% (run capture_ir_1)
top_route_8,hce_top,6_final,42.5,0.0,9.8,11 edges,0,89901,dense M8 and M9 mesh and packed M7 over the partitions (run top_grid_1); capture drop top 1.25% worst; sum 2.432% at u_pole0 VSS; hold buffers 3.36% of cell area
top_route_9,hce_top,6_final,23.7,0.0,3.2,27 edges,0,90008,M9 two VSS straps of three and M5 at 1.35 um pitch (run top_grid_1); capture drop top 0.956% worst; all 12 sums within 2.4% (worst 2.310%)
pole_route_7,hce_pole,6_final,19.4,0.0,9.3,1 edge,0,9042,release run: DR-11 merge logic in the frozen outline (65% utilization); sign-off setup +27.9 ps hold +9.3 ps; SIGNOFF PASS
top_route_10,hce_top,6_final,40.7,0.0,8.7,30 edges,0,89995,release run: partition abstract with segmented supply pins and pad feed points; sign-off setup +58.2 ps hold +8.7 ps; SIGNOFF PASS
pole_route_8,hce_pole,6_final,17.6,0.0,9.8,8 edges,0,9165,M5 straps every 2.7 um (run pole_grid_3); capture drop 0.660% VDD and 0.697% VSS; sign-off setup +26.6 ps hold +9.4 ps; SIGNOFF PASS
top_route_11,hce_top,6_final,-53.6,-1228.7,10.1,17 edges,0,89994,on pole_route_8's views; every miss in one cone from the corrector breakpoints to the dose corrector's edge-14 registers (run pole_grid_3); sign-off slack -42.8 ps
top_route_12,hce_top,6_final,2.3,0.0,12.8,17 edges,0,90112,routed repair with a 10 ps hold margin (run pole_grid_3); sign-off setup +13.1 ps hold +12.8 ps and SIGNOFF PASS; hold buffers 8.19% of cell area against under 8%
top_route_13,hce_top,6_final,2.2,0.0,10.1,17 edges,0,89995,release run release_1_1: routed repair for setup alone (run pole_grid_3); hold buffers 5.24% of cell area; sign-off setup +13.1 ps hold +8.9 ps; SIGNOFF PASS
top_route_14,hce_top,5_1_grt,-49.2,,10.0,,not routed,,breakpoint compare as a tree (run top_route_15); the edge-14 cone meets; the worst path is scan_out[8] from u_pole2's falling-edge chain end under the flow's old 0 ps scan output delay
top_route_15,hce_top,6_final,73.42,0.0,8.93,,0,90132,breakpoint compare as a tree and scan outputs timed as shift leaves them (run top_route_15); +73.46 ps before the routed repair, which changed nothing; sign-off setup +80.3 ps hold +8.5 ps
pole_power_1_memgate,hce_pole,6_final,33.8,0.0,6.8,,0,,run pole_power_1 change 1 (memory clock gates); sign-off power 25.994 mW (was 44.365); sign-off --only power,slack,electrical
pole_power_1_rowdelay,hce_pole,6_final,21.7,0.0,5.1,,0,,run pole_power_1 change 2 (row delay stages gated); sign-off power 24.810 mW
pole_power_1_pipe,hce_pole,6_final,31.9,0.0,2.1,,0,6226.9,run pole_power_1 change 3 (pipeline data stages gated); sign-off power 22.685 mW; final DEF 1fb5f9614804 as released in 1.4
release_1_4_top,hce_top,6_final,51.1,0.0,10.0,,0,3758.0,release run release_1_4: the top rebuilt on the 1.4 partition; SIGNOFF PASS; final DEF 61753ac898c9
release_1_4_eco,hce_top_eco1,6_final,20.4,0.0,10.2,,0,3784.4,release run release_1_4 second run of the ECO's steps (commit 9af2780); SIGNOFF PASS; 83 repair cells; final DEF 5d932225137f
pole_grid_4_e1,hce_pole,6_final,21.7,0.0,,,0,,run pole_grid_4 trial e1 (M5 straps every 1.35 um; chosen); capture drop 0.457%/0.539%; sign-off setup +25.2 ps hold +10.0 ps power 22.940 mW
pole_grid_4_e2,hce_pole,6_final,22.9,0.0,,,0,,run pole_grid_4 trial e2 (M6 straps every 2.7 um); capture drop 0.661%/0.693%
pole_grid_4_e3,hce_pole,6_final,15.8,0.0,,,0,,run pole_grid_4 trial e3 (M5 1.35 um and M6 2.7 um); capture drop 0.387%/0.405%
eco_1_norepair_14top,hce_top_eco1,5_route,5.8,0.0,5.6,,0,,run eco_1 section No repair cells: on the top of release 1.4; router's extraction after sizing; 0 repair cells; 8 resized
eco_1_norepair_newtop8,hce_top_eco1,6_final,51.3,0.0,6.2,,0,,run eco_1 section No repair cells: new top at 8 threads; sign-off --only six checks pass; 0 repair cells; cells_added 294 of 294
release_1_4_run_pole,hce_pole,6_final,25.2,0.0,10.0,,0,6237.9,release run release_1_4 of commit 1055f3c (sign-off slack); SIGNOFF PASS 28; release bars PASS 29; power 22.940 mW; final DEF 9e9a154e20bf
release_1_4_run_top,hce_top,6_final,64.8,0.0,6.4,,0,3666.2,release run release_1_4 of commit 1055f3c (sign-off slack); SIGNOFF PASS 29; final DEF 4da46daa4639
release_1_4_run_eco,hce_top_eco1,6_final,51.3,0.0,6.2,,0,3687.2,release run release_1_4 of commit 1055f3c (sign-off slack); SIGNOFF PASS 30; 0 repair cells; power 139.84 mW; final DEF 24f5aa83c80a
reset_ordering_1_run_pole,hce_pole,6_final,14.0,0.0,12.3,,0,6498.5,run of commit 3d8a4f5 at 1.1 GHz (sign-off slack); SIGNOFF PASS 28; power 25.197 mW; energy 485.3 nJ; final DEF a49a95bf01f4
reset_ordering_1_run_top,hce_top,6_final,42.8,0.0,7.3,,0,3782.7,run of commit 3d8a4f5 at 1.1 GHz (sign-off slack); SIGNOFF PASS 29; flat slow setup +5.9 ps fast hold +8.1 ps; final DEF 36cfcafe3eda
reset_ordering_1_run_eco,hce_top_eco1,6_final,6.4,0.0,0.5,,0,3782.2,run of commit 3d8a4f5 at 1.1 GHz (sign-off slack); SIGNOFF OPEN 28 (electrical slew and clock slew pending); flat slow setup -5.6 ps; 0 repair cells; power 153.88 mW; final DEF 1247ca15bde1
