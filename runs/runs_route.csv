run,level,date_utc,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,row_utilization_pct,slvt_pct,record
UR1,rob_upper,2026-12-21 13:47,cb14f37,cts,-98.4,-10816.2,-203.3,not routed,not routed,,,67.2,,rob_upper_route.rst
UR2,rob_upper,2026-12-21 13:53,cb14f37,route,5.6,0.0,9.2,0,17,,,,,rob_upper_route.rst
UR3,rob_upper,2026-12-21 13:58,cb14f37,route,7.6,0.0,6.0,0,16,,,,,rob_upper_route.rst
UR4,rob_upper,2026-12-21 14:06,2f5de7f + working tree of 13:54,route,10.9,0.0,14.5,0,11,,,,,rob_upper_route.rst
UR5,rob_upper,2026-12-21 14:16,2f5de7f + working tree of 13:54,route,12.9,0.0,14.7,0,11,,,,,rob_upper_route.rst
UR6,rob_upper,2026-12-21 14:38,915cb9e,route,8.7,0.0,13.9,0,11,1326.0,11203,61.4,17.3,rob_upper_route.rst
