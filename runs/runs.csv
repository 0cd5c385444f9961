run,level,date_utc,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,row_utilization_pct,slvt_pct,record
U1,rob_upper,2026-12-21 12:04,9c440b8,place,28.4,0.0,20.8,not read,not routed,1506.6,9197,77.9,6.0,rob_upper_place.rst
U2,rob_upper,2026-12-21 12:07,9c440b8,place,20.1,0.0,20.4,0,not routed,1508.9,9230,65.3,6.2,rob_upper_place.rst
