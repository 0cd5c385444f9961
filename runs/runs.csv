run,level,date_utc,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,row_utilization_pct,slvt_pct,record
U1,rob_upper,2026-12-21 12:04,9c440b8,place,28.4,0.0,20.8,not read,not routed,1506.6,9197,77.9,6.0,rob_upper_place.rst
U2,rob_upper,2026-12-21 12:07,9c440b8,place,20.1,0.0,20.4,0,not routed,1508.9,9230,65.3,6.2,rob_upper_place.rst
U3,rob_upper,2026-12-21 13:04,93934cf + working tree,place,35.4,0.0,17.6,0,not routed,1220.5,10226,56.5,13.4,rob_upper_place.rst
S1,shehnai_rob,2026-12-21 12:44,c7cff51 + working tree,floorplan (placement stopped),,,,,,,,,,shehnai_rob_place.rst
S2,shehnai_rob,2026-12-21 12:47,c7cff51 + working tree,place,-233.5,-63169.8,16.2,0,not routed,12426.2,87790,57.9,9.2,shehnai_rob_place.rst
S3,shehnai_rob,2026-12-21 13:03,93934cf + working tree,place,-198.3,-54736.1,19.0,0,not routed,13585.9,97116,63.2,8.8,shehnai_rob_place.rst
S4,shehnai_rob,2026-12-21 13:12,93934cf + working tree,place,-210.6,-48146.0,18.6,0,not routed,13547.6,96550,63.0,7.7,shehnai_rob_place.rst
U4,rob_upper,2026-12-21 13:18,93934cf + working tree,place,26.9,0.0,18.5,0,not routed,1221.5,10301,56.7,9.8,rob_upper_place.rst
S5,shehnai_rob,2026-12-21 13:23,93934cf + working tree,place,-169.6,-35964.2,16.5,0,not routed,13488.8,94640,62.8,7.8,shehnai_rob_place.rst
U5,rob_upper,2026-12-21 13:28,cb14f37,place,11.7,0.0,24.4,0,not routed,1207.0,9972,56.0,14.9,rob_upper_place.rst
S6,shehnai_rob,2026-12-21 13:28,cb14f37,place,-250.6,-60653.5,16.4,0,not routed,13433.8,94997,62.5,7.4,shehnai_rob_place.rst
S7,shehnai_rob,2026-12-21 13:33,cb14f37,place,-303.8,-81755.9,19.1,0,not routed,13293.7,92498,61.8,6.7,shehnai_rob_place.rst
S8,shehnai_rob,2026-12-21 13:47,cb14f37 + working tree of 13:37,place,-146.1,-21584.3,16.2,0,not routed,13654.4,97744,63.5,9.3,shehnai_rob_place.rst
U6,rob_upper,2026-12-21 13:59,2f5de7f + working tree of 13:54,place,25.6,0.0,19.3,0,not routed,1203.9,9966,55.9,10.9,rob_upper_place.rst
S9,shehnai_rob,2026-12-21 13:59,2f5de7f + working tree of 13:54,place,-64.2,-1816.6,18.4,0,not routed,13526.6,94097,62.9,11.4,shehnai_rob_place.rst
S10,shehnai_rob,2026-12-21 14:10,2f5de7f + working tree of 13:54,place,-63.3,-1744.8,18.4,0,not routed,13526.4,94112,62.9,11.4,shehnai_rob_place.rst
S11,shehnai_rob,2026-12-21 14:11,8d2df29,place,-10.8,-57.9,17.5,0,not routed,13524.0,93654,62.9,10.8,shehnai_rob_place.rst
U7,rob_upper,2026-12-21 14:11,8d2df29 (same partition netlist as U6),place,25.6,0.0,19.3,0,not routed,1203.9,9966,55.9,10.9,rob_upper_place.rst
S12,shehnai_rob,2026-12-21 14:30,915cb9e,place,-75.6,-5256.1,18.9,0,not routed,13571.8,94609,63.2,10.8,shehnai_rob_place.rst
S13,shehnai_rob,2026-12-21 14:39,915cb9e (synthesis margin on the offer loop; not kept),place,-67.3,-1356.6,18.8,0,not routed,13575.0,94505,63.2,12.9,shehnai_rob_place.rst
S14,shehnai_rob,2026-12-21 14:54,a0788e1,place,-44.0,-80.4,19.0,0,not routed,13473.0,93978,62.7,9.2,shehnai_rob_place.rst
S15,shehnai_rob,2026-12-21 15:06,02f4b3c + working tree of 15:03,place,-15.2,-59.8,19.3,0,not routed,13028.8,89363,60.7,8.3,shehnai_rob_place.rst
S16,shehnai_rob,2026-12-21 15:28,4ecd955 (LQ_DEPTH default 36),place,-143.7,-6149.3,19.6,0,not routed,13018.7,89297,60.6,7.1,shehnai_rob_place.rst
U8,rob_upper,2026-12-21 15:43,4ecd955 (pins clear of straps),place,38.2,0.0,19.6,0,not routed,1204.4,9967,55.9,9.0,rob_upper_place.rst
S17,shehnai_rob,2026-12-21 15:43,4ecd955 (partition U8),place,-129.0,-5555.3,20.6,0,not routed,13010.9,89118,60.6,6.3,shehnai_rob_place.rst
S18,shehnai_rob,2026-12-21 15:57,a7e6d06 + working tree of 15:53,place,-94.9,-2976.0,18.7,0,not routed,13539.8,93493,63.0,7.9,shehnai_rob_place.rst
S19,shehnai_rob,2026-12-21 16:10,b9e55e3,place,-80.4,-528.4,20.9,0,not routed,13563.6,93451,63.1,8.0,shehnai_rob_place.rst
S20,shehnai_rob,2026-12-21 16:25,6f4c7d6,place,13.7,0.0,18.8,0,not routed,13534.3,93105,63.0,8.8,shehnai_rob_place.rst
U9,rob_upper,2026-12-21 16:25,6f4c7d6 (same partition netlist as U8),place,38.2,0.0,19.6,0,not routed,1204.4,9967,55.9,9.0,rob_upper_place.rst
U10,rob_upper,2026-12-21 19:13,3520109 (RTL 5d02b5d),place,12.6,0.0,22.2,not read,not routed,1207.2,10005,54.3,14.3,rob_upper_place.rst
S21,shehnai_rob,2026-12-21 19:50,5d02b5d (floorplan of SR22 and SR23; partition placement U10),place,13.0,0.0,19.0,not read,not routed,13741.0,96023,63.9,10.7,shehnai_rob_place.rst
S22,shehnai_rob,2026-12-21 21:20,5d02b5d (S21 with a box free of cells at the partition's north-east corner),place,-2.2,-2.2,19.1,not read,not routed,13744.1,96007,63.9,9.6,shehnai_rob_place.rst
