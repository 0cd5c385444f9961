run,level,date_utc,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,row_utilization_pct,slvt_pct,record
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
