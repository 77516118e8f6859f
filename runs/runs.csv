run,level,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,note
pole_place_1,hce_pole,3_6_place_repair_timing,-279.9,-2192.9,7.8,0.0989,not routed,7520,func and capture; all 8 misses are scan_out[k] from the lockup latches; without scan_out WNS +19.1 TNS 0
