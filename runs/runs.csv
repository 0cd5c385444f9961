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
UR1,rob_upper,2026-12-21 13:47,cb14f37 (placement U5),cts,-98.4,-10816.2,-203.3,not routed,not routed,,,67.2,,rob_upper_route.rst
UR2,rob_upper,2026-12-21 13:53,cb14f37 (placement U5),route,5.6,0.0,9.2,0,17,,,,,rob_upper_route.rst
UR3,rob_upper,2026-12-21 13:58,cb14f37 (placement U5),route,7.6,0.0,6.0,0,16,,,,,rob_upper_route.rst
UR4,rob_upper,2026-12-21 14:06,2f5de7f + working tree of 13:54 (placement U6),route,10.9,0.0,14.5,0,11,,,,,rob_upper_route.rst
UR5,rob_upper,2026-12-21 14:16,2f5de7f + working tree of 13:54 (placement U6),route,12.9,0.0,14.7,0,11,,,,,rob_upper_route.rst
UR6,rob_upper,2026-12-21 14:38,915cb9e (placement of 14:25),route,8.7,0.0,13.9,0,11,1326.0,11203,61.4,17.3,rob_upper_route.rst
SR1,shehnai_rob,2026-12-21 14:16,8d2df29 (placement S11),groute,-190.0,-272884.4,7.9,0,not routed,,,,,shehnai_rob_route.rst
SR2,shehnai_rob,2026-12-21 14:31,915cb9e (placement S12),groute,-29.1,-495.4,5.2,0,not routed,14342.6,101906,66.7,14.0,shehnai_rob_route.rst
SR3,shehnai_rob,2026-12-21 14:41,915cb9e (placement S12),groute (route stopped at the floor),-89.9,-26251.1,8.9,0,not routed,14407.8,102930,67.0,12.2,shehnai_rob_route.rst
SR4,shehnai_rob,2026-12-21 14:52,915cb9e (placement S13),groute,-117.4,-28556.3,5.9,0,not routed,14438.7,103466,67.1,11.6,shehnai_rob_route.rst
SR5,shehnai_rob,2026-12-21 14:57,a0788e1 (placement S14),groute (route stopped at the floor),-48.0,-315.3,6.3,0,not routed,14163.7,99949,65.9,13.4,shehnai_rob_route.rst
SR6,shehnai_rob,2026-12-21 15:10,a0788e1 (placement S14),route,-34.7,-160.1,9.3,0,941,14163.7,99949,65.9,13.4,shehnai_rob_route.rst
SR7,shehnai_rob,2026-12-21 15:15,a0788e1 (placement S14),groute (tracks kept back 15%),-43.3,-210.8,8.3,61 gcell edges over adjusted capacity,not routed,14156.2,100072,65.8,13.2,shehnai_rob_route.rst
SR8a,shehnai_rob,2026-12-21 15:24,a0788e1 (placement S14),cts (control clock aligned),-46.2,-1271.2,10.0,not routed,not routed,13968.3,98347,65.0,11.3,shehnai_rob_route.rst
SR8b,shehnai_rob,2026-12-21 15:24,a0788e1 (placement S14),cts (trees as built),-44.5,-151.5,10.0,not routed,not routed,13994.8,98665,65.1,11.4,shehnai_rob_route.rst
SR8c,shehnai_rob,2026-12-21 15:30,a0788e1 (placement S14),cts (scan enable free in setup repair),-45.1,-384.6,10.0,not routed,not routed,14008.7,98833,65.2,11.6,shehnai_rob_route.rst
SR10,shehnai_rob,2026-12-21 15:40,4ecd955 (placement S16),groute (route stopped at the floor),-145.6,-21027.7,2.6,0,not routed,13922.7,98523,64.8,8.1,shehnai_rob_route.rst
SR9,shehnai_rob,2026-12-21 15:50,a0788e1 (placement S14),route (from the tree of SR8b),-37.5,-79.3,8.2,0,794,14165.8,100168,65.9,12.7,shehnai_rob_route.rst
SR11,shehnai_rob,2026-12-21 15:47,a0788e1 (placement S14),route (wires allowed off the tracks),-37.5,-79.3,8.2,0,794,14165.8,100168,65.9,12.7,shehnai_rob_route.rst
UR7,rob_upper,2026-12-21 15:48,4ecd955 (placement U8),route,14.1,0.0,13.1,0,11,1317.8,11202,61.0,16.9,rob_upper_route.rst
SR12,shehnai_rob,2026-12-21 15:52,4ecd955 (placement S17),groute,-142.1,-46904.2,8.0,0,not routed,13935.3,98556,64.8,9.6,shehnai_rob_route.rst
UR8,rob_upper,2026-12-21 18:00,08d3aa3 + grid trial (M5 straps over the register files; port buffers kept),route,4.5,0.0,12.9,0,0,1344.0,11445,62.2,13.3,rob_upper_route.rst
UR9,rob_upper,2026-12-21 18:12,08d3aa3 + grid trial (UR8 and M6 straps every 2.16 um over the register files),route,-7.5,-7.5,12.7,0,0,1360.6,11564,62.9,20.7,rob_upper_route.rst
UR10,rob_upper,2026-12-21 18:20,08d3aa3 + grid trial (UR9 and M7 straps every 5.4 um; pins to 125.28 um),groute (stopped on congestion),,,,GRT-0116,not routed,,,,,rob_upper_route.rst
UR10b,rob_upper,2026-12-21 18:27,08d3aa3 + grid trial (UR9 grid; pins to 125.28 um),route,-0.6,-0.6,12.9,0,40895,1350.8,11438,62.5,14.2,rob_upper_route.rst
UR11,rob_upper,2026-12-21 18:31,08d3aa3 + grid trial (UR8 grid; pins to 125.28 um),route,-3.7,-8.6,13.9,0,0,1337.0,11224,61.9,14.6,rob_upper_route.rst
UR12,rob_upper,2026-12-21 18:35,be1b178,eco,-3.1,-8.8,14.7,0,0,1336.6,11224,61.8,14.6,rob_upper_route.rst
UR13,rob_upper,2026-12-21 18:40,be1b178 + placement repair margin 20 ps,eco,1.5,0.0,12.1,0,0,1346.7,11280,62.3,14.8,rob_upper_route.rst
UR14,rob_upper,2026-12-21 18:43,be1b178 + placement repair margin 40 ps,eco,-6.0,-7.3,13.6,0,0,1342.7,11344,62.1,14.1,rob_upper_route.rst
UR15,rob_upper,2026-12-21 18:49,3f63659,eco,1.5,0.0,12.1,0,0,1346.7,11280,62.3,14.8,rob_upper_route.rst
UR16,rob_upper,2026-12-21 19:01,3f63659 + every M5 strap 0.2 um east,eco,2.4,0.0,13.4,0,27954,1345.5,11410,62.2,14.6,rob_upper_route.rst
UR17,rob_upper,2026-12-21 19:06,deb352d (RTL 5d02b5d) + macro halo 0.756 um in x,eco,3.8,0.0,12.6,0,0,1334.7,11294,59.9,15.9,rob_upper_route.rst
UR18,rob_upper,2026-12-21 19:31,3520109 (RTL 5d02b5d; hold repaired in every mode),eco,-2.9,-7.0,12.6,0,0,1369.7,11746,61.4,15.3,rob_upper_route.rst
UR19,rob_upper,2026-12-21 19:55,d62c02d + placement repair margin 30 ps,eco (stopped on congestion after 145 hold buffers),4.5,0.0,13.3,GRT-0116 in the ECO,0 before the ECO,1351.3,11515,60.6,16.4,rob_upper_route.rst
UR20,rob_upper,2026-12-21 19:53,d62c02d (one thread),route (stopped in the ECO),3.7,0.0,13.0,0,751,,,,,rob_upper_route.rst
SR13,shehnai_rob,2026-12-21 18:07,08d3aa3 (new floorplan: register files unmirrored or on track; store-data files all unmirrored),route,2.4,0.0,8.0,0,0,14338.3,101142,66.7,12.9,shehnai_rob_route.rst
SR14,shehnai_rob,2026-12-21 18:21,08d3aa3 (store-data trios facing a shared channel),route,3.2,0.0,8.2,0,0,14378.1,100932,66.9,13.4,shehnai_rob_route.rst
SR15,shehnai_rob,2026-12-21 18:32,7f50f44 (port buffers kept through setup repair),eco (full window only; route left 441 markers),0.6,0.0,9.3,0,706,14660.5,104891,68.2,14.8,shehnai_rob_route.rst
SR16,shehnai_rob,2026-12-21 18:44,7f50f44 (store-data files raised to 5.94 um; blockage at the partition's corner),eco (full window only; route left 748 markers),5.7,0.0,8.6,0,748,14581.3,103561,67.8,14.0,shehnai_rob_route.rst
SR17,shehnai_rob,2026-12-21 18:58,7f50f44 (SR16 without the blockage),cts (stopped to keep within the threads allowed),,,,not routed,not routed,,,,,shehnai_rob_route.rst
SR18,shehnai_rob,2026-12-21 19:03,7f50f44 (tree of SR15; router time limit; ECO in every mode),eco (every mode),-14.2,-22.8,3.4,0,0,14726.8,105754,68.5,14.6,shehnai_rob_route.rst
SR19,shehnai_rob,2026-12-21 19:00,7f50f44 (SR17 with the data ports under the store-data files),place (stopped for SR20),,,,not routed,not routed,,,,,shehnai_rob_route.rst
SR20,shehnai_rob,2026-12-21 19:12,5d02b5d (SR19 with setup and hold repaired in every mode at the tree),cts (stopped after the repair took itself back),,,,not routed,not routed,,,,,shehnai_rob_route.rst
SR21,shehnai_rob,2026-12-21 19:43,5d02b5d (SR20 with setup repaired in the full window alone; two ECO passes),eco2 (every mode),3.0,0.0,9.0,0,0,14772.4,106229,68.7,15.0,shehnai_rob_route.rst
SR22,shehnai_rob,2026-12-21 20:06,5d02b5d (placement S21; partition UR18),route (stopped at the global-route floor),-50.7,-5608.5,,0,not routed,,,,,shehnai_rob_route.rst
UR21,rob_upper,2026-12-21 20:10,a050f0c + parasitics for the new scenes before hold repair,eco,-0.9,-0.9,12.5,0,0,1341.7,11367,60.2,16.9,rob_upper_route.rst
UR22,rob_upper,2026-12-21 20:22,dbabcea,eco,-0.9,-0.9,12.5,0,0,1341.7,11367,60.2,16.9,rob_upper_route.rst
SR23,shehnai_rob,2026-12-21 20:39,5d02b5d (placement S21; partition UR22 with parasitics on every scene),route (ECO stopped while the router circled at the partition's corner),-2.0,-5.9,1.6,0,586,14712.8,105686,68.4,14.3,shehnai_rob_route.rst
SR24,shehnai_rob,2026-12-21 21:42,5d02b5d (placement S22 with a box free of cells at the partition's corner; flow 32f1b46; partition UR22),eco2 (every mode),1.5,0.0,3.0,0,0,14496.3,103303,67.4,14.9,shehnai_rob_route.rst
UR23,rob_upper,2026-12-22 01:33,5d02b5d (flow 4649d23; clean clone),eco,0.2,0.0,12.5,0,0,1341.7,11367,60.2,16.9,rob_upper_route.rst
SR25,shehnai_rob,2026-12-22 03:09,5d02b5d (flow 73d61ee; clean clone; partition UR23),eco (every mode; stopped at its 20-minute bound),8.1,0.0,5.9,0,1,14507.2,102230,67.4,14.3,shehnai_rob_route.rst
UR24,rob_upper,2026-12-22 14:12,5d02b5d (flow 0b679cd; new machine),eco,0.2,0.0,12.5,0,0,1341.7,11367,60.2,16.9,rob_upper_route.rst
SR26,shehnai_rob,2026-12-22 14:30,5d02b5d (flow 81cbb7d; M9 straps 2.0 um every 6.0 um; partition UR24),eco (every mode),9.4,0.0,6.6,0,0,14507.2,102230,67.4,14.3,shehnai_rob_route.rst
UR25,rob_upper,2026-12-22 20:07,5d02b5d (flow 360e844; new machine; ECO bound 40 minutes),eco,0.2,0.0,12.5,0,0,1341.7,11367,60.2,16.9,rob_upper_route.rst
SR27,shehnai_rob,2026-12-22 20:37,5d02b5d (flow 360e844; ECO bound 40 minutes; partition UR25),eco (every mode),9.4,0.0,6.6,0,0,14507.2,102230,67.4,14.3,shehnai_rob_route.rst
UR26,rob_upper,2026-12-23 01:26,5d02b5d (flow 16365d8; M7 straps every 4.752 um; M6 straps over the register files),eco,5.2,0.0,12.3,0,0,1345.5,11364,60.3,18.3,rob_upper_route.rst
SR28,shehnai_rob,2026-12-23 01:34,5d02b5d (flow 16365d8; partition UR26),eco (every mode),4.4,0.0,8.8,0,0,14656.5,103387,68.1,13.5,shehnai_rob_route.rst
SR29,shehnai_rob,2026-12-23 02:07,5d02b5d (flow 16365d8 and ECO margin 16 ps; partition UR26),eco (every mode),11.1,0.0,7.6,0,0,14656.8,103387,68.1,13.5,shehnai_rob_route.rst
UR32,rob_upper,2026-12-23 07:14,5d02b5d (flow of c4ce63e; 27.648 x 120.96 um; five M5 strap pairs),eco,13.2,0.0,11.1,0,0,1329.4,11116,59.9,14.0,rob_upper_route.rst
SR31,shehnai_rob,2026-12-23 07:20,5d02b5d (flow of c4ce63e; 62% outline; partition UR32),eco (every mode),11.1,0.0,5.4,0,0,14533.3,102499,77.3,13.7,shehnai_rob_route.rst
SR34,shehnai_rob,2026-12-23 08:05,2c282fd (control region at the south-west; partition UR32),eco (every mode),5.9,0.0,1.6,0,0,14408.1,100782,76.6,13.7,shehnai_rob_route.rst
SR35,shehnai_rob,2026-12-23 08:58,d306cb5 (trial at LQ_DEPTH 51; core 254.016 um wide),route,-46.3,-1172.0,5.4,0,0,,,,,shehnai_rob_route.rst
UR33,rob_upper,2026-12-23 08:42,36ee4bd (layout of UR32; partition netlist unchanged),eco,13.2,0.0,11.1,0,0,1329.4,11116,59.9,14.0,rob_upper_route.rst
SR36,shehnai_rob,2026-12-23 09:19,36ee4bd (62% outline at LQ_DEPTH 51; partition UR33),eco (every mode),0.0,0.0,6.3,0,0,17432.1,126664,77.9,15.9,shehnai_rob_route.rst
SR37,shehnai_rob,2026-12-23 12:50,36ee4bd (reset pins with a zero input delay; partition UR33),eco (every mode),-20.9,-1289.9,6.9,0,0,17468.9,126945,78.1,16.5,shehnai_rob_route.rst
SR39,shehnai_rob,2026-12-23 13:10,36ee4bd (SR36's inputs; ECO repair prices area at 20; partition UR33),eco (every mode),0.1,0.0,6.3,0,0,17430.5,126664,77.9,15.8,shehnai_rob_route.rst
SR40,shehnai_rob,2026-12-23 13:04,36ee4bd (M6 capacity cut over the store-data macros),route,,,,396 gcells,not routed,,,,,shehnai_rob_route.rst
SR41,shehnai_rob,2026-12-23 13:09,36ee4bd (second ECO pass on SR39; six threads),eco2 (every mode),-2.1,-2.1,-35.7,0,0,,,,,shehnai_rob_route.rst
SR42,shehnai_rob,2026-12-23 13:14,36ee4bd (ECO repair price 60; six threads),eco (every mode),-5.6,-19.8,5.7,0,0,,,,,shehnai_rob_route.rst
SR38,shehnai_rob,2026-12-23 12:50,36ee4bd (as SR37 with routability-driven placement; five threads),cts,-14.3,-196.1,,not routed,not routed,,,,,shehnai_rob_route.rst
UR34,rob_upper,2026-12-23 17:57,36ee4bd (layout of UR33; a sixth M5 strap pair added at 25.8 um),eco,8.0,0.0,9.6,0,652,1352.7,11428,60.9,16.5,rob_upper_route.rst
UR35,rob_upper,2026-12-23 18:10,36ee4bd (flow 448ee33; fifth M5 strap pair moved from 21.9 to 24.6 um),eco,9.7,0.0,11.6,0,0,1325.9,11110,59.8,13.0,rob_upper_route.rst
SR43,shehnai_rob,2026-12-23 17:49,b03f1f4 in part (SQ next values kept; partition UR33),eco (every mode),-4.1,-8.1,8.2,0,0,17064.2,120486,76.3,15.0,shehnai_rob_route.rst
SR44,shehnai_rob,2026-12-23 17:55,as SR43 (a free site each side of AO332 and OA332 cells),eco (every mode),-17.8,-352.3,0.8,0,0,16992.1,119887,76.0,13.9,shehnai_rob_route.rst
SR45,shehnai_rob,2026-12-23 18:17,as SR43 (global route repair at area price 20),eco (every mode),-3.3,-3.6,1.5,0,0,17337.7,123143,77.5,21.2,shehnai_rob_route.rst
SR46,shehnai_rob,2026-12-23 18:21,as SR45 (core 1.728 um narrower),global route (stopped),-51.9,-6492.5,5.0,not routed,not routed,17156.9,121331,77.2,19.0,shehnai_rob_route.rst
SR47,shehnai_rob,2026-12-23 18:36,as SR43 (error injection hit and slot words kept),global route (stopped),-58.7,,,not routed,not routed,,,,,shehnai_rob_route.rst
SR48,shehnai_rob,2026-12-23 18:45,b03f1f4 (SQ and LQ next values kept; partition UR33),global route (stopped),-65.2,-27951.0,,not routed,not routed,17168.3,121915,76.8,11.5,shehnai_rob_route.rst
SR49,shehnai_rob,2026-12-23 18:45,as SR47 and SR48 together (core 1.728 um narrower),place,8.2,0.0,,not routed,not routed,,,,,shehnai_rob_route.rst
SR50,shehnai_rob,2026-12-23 18:50,b03f1f4 (SQ and LQ next values kept; partition UR35),eco (every mode),7.6,0.0,4.9,0,0,17001.9,119227,76.0,12.9,shehnai_rob_route.rst
SR51,shehnai_rob,2026-12-23 18:57,36ee4bd (SR39's netlist; partition UR35),eco (every mode),-5.1,-13.0,4.2,0,0,17300.4,125514,77.4,14.7,shehnai_rob_route.rst
SR52,shehnai_rob,2026-12-24 09:58,2f9e301 (exception register and SQ rollback mended; partition UR35; second ECO pass),eco2 (every mode),6.5,0.0,4.6,0,0,18051.1,128767,80.7,17.0,shehnai_rob_route.rst
