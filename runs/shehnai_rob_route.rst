.. ===========================================================================
.. shehnai_rob_route.rst   Clock tree and routing of the top level
.. ===========================================================================

shehnai_rob clock tree and routing, runs SR1 to SR42
=====================================================

The top was taken from its placements of the day (the run table,
``runs/runs.csv``, names their RTL) through the clock tree and global routing, with
the routed partition's views in place of its placed ones. The partition's
slow view gives its clock pin a tree path of 110 to 133 ps, which the tree
builder counts as the insertion delay of that sink. Timing is at the slow
corner (SS) for setup and at SS and the fast corner (FF) for hold, in one
session with a scene for each corner. The placement under the top changed
between most runs, as its RTL was being closed at the same time, so each
run is compared with the placement that it started from. The placed
figures here are read with the routed partition's views and a scene for
each corner, and differ from the placement table's (S14: -87.6 ps here,
-44.0 ps there); the difference was not traced. From SR15 on every mode
has its own scenes (section 6). The picture is of SR39, the final build.

.. image:: shehnai_rob_route.png
   :width: 100%

1. Setup repair with scan enable free (SR1, SR2, SR8)
----------------------------------------------------

After the tree, setup and hold were first repaired with scan enable and
test mode free, as placement does for buffering, so that hold would also be
repaired on the shift paths. In SR1 setup repair then worked on the scan
enable pins of 14,000 flops as well (1,310 endpoints), and ended far worse
than it began (the layout tool's lines are in ``tools/log_excerpts.rst``):

.. code-block:: text

   repaired     slow  setup  wns    -190.0  tns   -272884.4

Setup has since been repaired in the functional mode alone, and the scan
controls are let go only for buffering and hold repair. SR2, on the next
placement, came out at -29.3 ps after the tree and -29.1 ps on global
routes. Run again on one copy of the placement S14, the two ways differ
little, so the large gain of SR2 over SR1 belongs mostly to the placement:

==========================================  ===============  ===============
Figure after tree and repair, S14 (SS)      Scan free        Functional
==========================================  ===============  ===============
Setup WNS (ps)                              -45.1            -44.5
Setup TNS (ns)                              -0.38            -0.15
Hold WNS, SS / FF (ps)                      +13.5 / +10.0    +18.6 / +10.0
==========================================  ===============  ===============

The functional way was kept until SR20, which section 6 describes. Note
that SR3 started from the same placement as SR2, with the partition's views
rebuilt in between (its routed setup moved from +10.1 to +8.7 ps), and
ended at -89.9 ps on global routes: small changes of input move the top's
result by tens of picoseconds, so single runs are compared here only where
they differ by more.

2. Control clock aligned with the core clock, then left as built (SR4, SR8)
--------------------------------------------------------------------------

``ctl_clk`` is divided from ``core_clk`` outside the block and edge-aligned
with it, and the crossings between them are timed as synchronous. The tree
builder balances each clock alone: the 169 control registers were clocked
at 159 ps and the core's 14,000 at 315 ps (SS means after the tree of SR2,
``scripts/clock_skew.tcl``). SR4 delayed the ``ctl_clk`` root with buffers
at its port until its mean arrival came within one buffer of the core
clock's:

.. code-block:: text

   ctl_clk lies 148.0 ps ahead of core_clk after 0 buffers
   ctl_clk lies 4.9 ps ahead of core_clk after 6 buffers

Its runs started from other placements than those before, so SR8 built the
tree twice on one copy of the placement S14, with and without the six
buffers, and repaired both the same way:

==========================================  ===============  ===============
Figure after tree and repair (SS)           Aligned (SR8a)   As built (SR8b)
==========================================  ===============  ===============
Hold WNS before repair, SS / FF (ps)        -39.3 / -35.4    -88.6 / -55.4
Setup WNS (ps)                              -46.2            -44.5
Setup TNS (ns)                              -1.27            -0.15
Hold WNS after repair, SS / FF (ps)         +15.8 / +10.0    +18.6 / +10.0
Hold buffers                                3,082            3,419
==========================================  ===============  ===============

The paths from the control registers into the core carry the difference,
since they lose the 150 ps that the early control clock gave them. Hold is
met either way, so the tree is left as built and the alignment was taken
out again; SR6 is the one routed run that had it.

3. The trial route SR9
----------------------

The table gives SR9: the tree of SR8b (placement S14, 14:53 UTC, RTL
a0788e1, trees as built), global route with no overflow, repair, and
detailed route to M7, with the committed scripts. SR5 stopped the same kind
of run at the former floor of -40 ps at global route; the floor is now 6%
of the period, since the miss lies on a few load queue and store queue
registers (``room_q``) whose logic routing does not change. SR6 routed the
same placement with the control clock aligned.

=====================================  ===============  ===============
Figure                                 After tree       After routing
=====================================  ===============  ===============
Setup WNS / TNS at SS (ps)             -44.5 / -152     -37.5 / -79
Setup WNS at FF (ps)                   +159.2           +170.3
Hold WNS at SS (ps)                    +18.6            +22.6
Hold WNS at FF (ps)                    +10.0            +8.2
Global route overflow                  n/a              0
Router markers                         n/a              794
Antenna violations                     n/a              0
Cells (no taps, fillers or macros)     98,665           100,168
Row utilization with taps              65.1%            65.9%
SLVT share                             11.4%            12.7%
=====================================  ===============  ===============

Read with the other modes' constraints, the routed top gives setup
-37.5 ps (TNS -151 ps) at SS in the half window and +427.9 ps in scan
shift, and hold +22.4 ps at SS and +8.2 ps at FF in both. On global routes
setup read -224.5 ps before repair and -39.6 ps after it.
Global routing leaves 4.5% of the die above what detailed routing can fill,
up to 120% at (199.5, 4.6) um between the store-data macros. The routed
clock, measured on extracted wires by the project's own script, is below;
the partition's registers count with its own mean latency (134.1 ps at SS,
78.8 ps at FF) added at its clock pin.

===========  =========  =========  ================  =====================
Clock, SS    Mean (ps)  Skew (ps)  Port registers    Partition's registers
===========  =========  =========  ================  =====================
core_clk     300.8      19.7       10.5 ps at most   +5.2 ps from the mean
ctl_clk      158.6      3.5        2.1 ps at most
===========  =========  =========  ================  =====================

At FF the core clock's skew is 24.3 ps, port registers lie within 13.7 ps
and the partition's registers 2.3 ps after the mean.

The router's report listed 733 of the 794 markers; section 4 traces them.
Routing SR9 again with wires allowed off the tracks (``-spread_off_track``,
SR11) left the same 794 markers and the same timing.

A global route with 15% of the tracks of M2 to M7 kept back (SR7, judged at
global route alone, from SR6's tree) cut the area above capacity from 4.3%
to 2.9% and the tightest spot from 120% to 113%, and repair ended at
-43.3 ps, but 59 gcell edges then exceeded their adjusted capacity, so it
was not taken.

The next placements, S16 (15:28 UTC, -143.7 ps placed) and S17 (15:43 UTC,
-129.0 ps placed), reached -145.6 ps (SR10) and -142.1 ps (SR12) on global
routes after repair, and the route stage stopped at its floor as it
should. SR9 was therefore run from the saved tree of SR8b
rather than by make, whose input had moved on; its files are under
``build/flow/shehnai_rob/try``.

Stage times of SR9 with two threads: routing 295 s, finish with fill and
GDS about 60 s; the tree of SR8b took about 4 minutes with three threads,
and 123 to 185 s with four to six.

4. Router markers traced to the floorplan (SR13, SR14)
-----------------------------------------------------

Most of the 733 markers that SR9's report lists lie in four places, and
each group was traced to the floorplan rather than to the router:

- 322 at the M4 pins of the fault-log register file that stood mirrored at
  x = 104.058 um. The 128x64 file's own M4 supply stripes stop 0.048 um
  short of its pin edge, and mirrored at that x its pins held an M5 track,
  whose via enclosure the router drew within corner spacing of the
  stripes (VDD or VSS against a signal at x = 112.370 um in the router's
  report). Its unmirrored twin had none. No 128x64 file is mirrored now.
- 89 in the channels between store-data register files, where face-to-face
  pairs carried about 420 pins in 9 um. The placement's macro turns had
  also left the row irregular (MY, MY, MY, R0, R0, R0). The turns are
  dropped and orientations fixed in the floorplan: store pipe 0's three
  files face east, store pipe 1's three face west, each has a channel of
  12.4 um, and the two trios share one of 25.1 um over the forwarding and
  drain logic between them.
- 194 at the writeback pins on the notch's edges. The router counts the
  notch as an obstruction, so every pin touching it broke the end-of-line
  rule, 192 markers that the router reports no wire can mend. Pins on the
  notch's edges now stand 0.1 um inside the die, and no pin segment runs
  within 2.16 um of a corner of the die.
- 106 at the partition's north-east corner ("more nets than tracks").

Mirrored macros that remain (the first payload file) stand so that no M5
track falls inside a pin. SR13 (store-data files all unmirrored) and SR14
(the trios) were routed from placements of the RTL at 08d3aa3 with the
partition's views of UR7, whose pins were unchanged:

==========================================  =========  =========  =========
Figure (SS setup and hold, FF hold)         SR9        SR13       SR14
==========================================  =========  =========  =========
Router markers after detailed route         794        0          0
Notch markers no wire mends                 192        0          0
Setup WNS after routing (ps)                -37.5      +2.4       +3.2
Hold WNS at FF after routing (ps)           +8.2       +8.0       +8.2
Global route over detailed capacity         4.5%       6%         7%
Tightest global route spot                  120%       144%       140%
Floorplan check, macro orientation          not run    fail       pass
==========================================  =========  =========  =========

The partition's corner showed no marker in SR13 and SR14 with its pins as
before, so its cause was not isolated there; it came back in SR15 and
SR16 (section 5). SR13 failed the floorplan check's orientation rule,
since the cells on store pipe 0's files settled east of them (470 cells
36.6 um east of the first), which the trios of SR14 answer.

5. Port buffers and crowded corners (SR15 to SR21)
--------------------------------------------------

Sign-off wants a buffer at every switching port, and setup repair had
removed them (1,898 buffers at SR14's placement). From SR15 on, no setup
repair removes a buffer, which keeps about 1,950
port buffers and 3,000 more cells after the tree (102,295 against 99,191).
SR15 (RTL 7f50f44) then ended its detailed route at 441 markers: the
router gave up its call after six rounds, naming the wires over the
store-data file ``g_store_pipe[0].g_load_pipe[1]`` as the main cause.

266 of the markers lay over and beside the store-data files on M6 and 81
at the partition's north-east corner. SR16 raised the store-data files
from 1.62 to 5.94 um above the core's edge, so that the port buffers of
the pins below them have rows of their own, and put a 50% placement
blockage in the corridor east of the partition's corner. The store-data
markers stayed (247) and the corner ones rose to 356, because the cells
that the blockage kept out crowded into the control region beside it; the
blockage was taken out again. SR17 (the raised files without the blockage)
and SR19 (with the pin order below) were stopped in favour of later runs
to keep within the threads allowed, and SR18 routed SR15's tree again with
the router given a time limit: it stopped at the same 441 markers.

The partition's pins now end 4.32 um short of its north-east corner (the
partition's own settings, from its run UR15 on). SR19 to SR21 also moved
the load and store pipes' data ports (``ld_fwd_*``, ``st_data``,
``st_drain_data``, ``st_drain_ready``, ``st_drain_valid``) under the
store-data files east of x = 127.9 um, with the address ports west of it,
so that the 192 forwarding outputs would not cross the store-data row to
pins at x = 66 to 117 um. In SR21 the store-data markers rose to 349, 270
of them on M6 over store pipe 0's files, so the ports went back to one
group in name order along the whole south edge.

6. Every mode repaired (SR18, SR20, SR21)
-----------------------------------------

Until SR18 the flow timed and repaired the full window alone. Sign-off
times the half window and scan shift too, and read at the end of SR15's
route they missed hold:

.. code-block:: text

   routed       slow             hold   wns      19.3  tns         0.0
   routed       slow_half_window hold   wns     -21.4  tns      -345.4
   routed       slow_scan_shift  hold   wns     -29.2  tns      -240.5
   routed       fast_scan_shift  hold   wns     -17.9  tns      -740.1

The worst, at ``u_ctl_reset.u_second/SETN``, is the removal check of the
control reset, whose scan shift constraints give it a minimum input delay
of 0. Each routed stage now reads every mode of its level as a mode of its
own with a slow and a fast scene. SR18's ECO, the first with every mode,
inserted 1,567 hold buffers, took up and routed again the 3,075 nets that
they changed, and ended with 0 markers (from 441) and hold met in every
mode, but setup at -14.2 ps at SS on the recovery path from the core reset
synchronizer to ``u_pwr_sync``'s asynchronous set.

SR20 repaired setup and hold over all modes at once after the tree, and
the repair took itself back: it ended at -141.2 ps from -117.4 ps, timed
in full worse than it began. It was stopped there. Setup is now repaired
in the full window alone, the tightest mode (half window +38 ps and scan
shift +550 ps after SR20's tree), and hold in every mode. SR21 ran so on the same netlist and came
out of the tree at +2.2 ps with hold met in every mode (the half window at
-11.0 ps setup until the route). Its route left 529 markers. The ECO takes
up and routes again the nets named at the route's markers together with
those that its repair changes (358 and 1,807 in SR21), and ended with 0
markers and setup -3.5 ps on ``st_drain_ready[1]`` into the drain address
enables, a port path whose ECO route moved it. A second ECO pass on the
first one's result repaired it, routed 134 nets again and ended at 0
markers, setup +3.0 ps and hold +9.0 ps at FF in every mode. The top now
takes both passes (``eco`` and ``eco2``); the partition one.

7. Scenes without parasitics (SR22)
-----------------------------------

SR22 was the first run from the frozen RTL (5d02b5d), with the partition's
final pins (its run UR18). It stopped in the route stage at the floor:

.. code-block:: text

   global       slow             setup  wns    -136.2  tns     -8004.1
   repaired     slow             setup  wns     -50.7  tns     -5608.5
   Error: route.tcl, 171 Setup slack -50.7 ps at global route is below -50.0

Every failing path ended at a partition input, such as
``u_dispatch.group_fields_q[124]`` to ``u_upper/pl_wr_data[225]``, where
UR18's slow view asks a setup time of 248 ps at the pin against 138 ps in
the views that SR21 used. The 110 ps were hold buffers on the partition's
paths from its inputs to its register files' write data, and the tree
stage of SR22 itself inserted 2,877 hold buffers and ended at -27.4 ps.
Both came from the same fault, found on the partition: ``read_modes`` made
the scenes of the half window and scan shift after the stage's last
estimate or extraction, and a new scene has no parasitics, so hold repair
timed them with no wire load (``fast_scan_shift`` hold at a register file's
``wdata_in[9]``: -23.8 ps so, +16.1 ps with the wires counted). Each stage
now estimates or extracts again after ``read_modes``. SR18's and SR21's
hold repairs in the other modes rested on the same fault, so their hold
buffers in those modes were more than the layouts needed.

8. The partition's corner (SR23)
--------------------------------

SR23 took the fix above and the partition rebuilt with it (UR22, whose
``pl_wr_data`` setup time is back at 144 ps), on the same placement S21.
It passed global route and left 586 markers: 277 within 3 um of the
partition's north-east corner, on M2 to M7, and 207 at the store-data
files, with setup at -5.0 ps in the half window and hold met (+1.6 ps at
FF). Its first ECO pass, at a hold margin of 2 ps, put 1,667 hold buffers
on endpoints that met hold, and routing the 3,746 nets that they and the
markers touched, the router circled between 5 and 35 markers for 25
minutes (iteration 32, two minutes an iteration). At no margin the repair
still padded the 2,762 endpoints that met hold narrowly, with 1,649
buffers:

.. code-block:: text

   ECO: 3593 nets changed or marked and routed again

so the ECO now repairs setup and hold each only where it misses, with no
hold margin. Run so, the pass took up only the 429 nets at the
markers and again circled between 20 and 30 markers, all at the
partition's corner, where the nets between the control region, the clamps
and the commit logic turn. It was stopped there, and the top keeps a box of
3.9 by 3.2 um at that corner, above the partition's halo, free of cells.

9. Final run of 5d02b5d (SR24)
------------------------------

SR24 was built by make from a clean clone of 32f1b46 (RTL 5d02b5d), on the
placement S22 with the box at the partition's corner, and the partition
UR22 as make built it from dbabcea. The ECO's reading of the constraints
on extracted wires came in during the run, so make kept every stage up to
the route and ran the ECO passes again. The table gives
the slow scene of the full window for setup and both corners for hold,
and the last column the worst of every mode.

==========================================  =========  =========  =========  =========
Figure                                      Tree       Route      ECO 1      ECO 2
==========================================  =========  =========  =========  =========
Setup WNS at SS (ps)                        -28.8      +2.5       -1.4       +1.5
Setup WNS at SS, half window (ps)           -28.8      +2.1       -1.4       +1.5
Hold WNS at SS (ps)                         +21.9      +19.2      +19.1      +19.1
Hold WNS at FF, every mode (ps)             +7.8       +2.6       +3.1       +3.0
Router markers                              n/a        467        0          0
Antenna violations / unrouted nets          n/a        0 / 0      0 / 0      0 / 0
Cells (no taps, fillers or macros)          102,332    103,303    103,303    103,303
Row utilization with taps                   67.2%      67.4%      67.4%      67.4%
SLVT share                                  11.0%      14.9%      14.9%      14.9%
==========================================  =========  =========  =========  =========

Setup in scan shift is +359.3 ps at SS. Global routing asked more than
detailed routing can fill on 6% of the die, up to 137% at (206.3, 11.4) um
over the store-data files, and global-route repair took setup from -111.4
to -9.8 ps. Of the route's 467 markers, 345 lay at the store-data files and
33 at the partition's corner (277 in SR23). The first ECO pass took up the
395 nets at them and ended with none. The second pass repaired the last
port path (``st_drain_ready[0]`` into ``u_store_queue.st_drain_addr``) by
sizing alone and routed no net anew. ``make check-routed-shehnai_rob``
passes every item, and the floorplan check passes every rule on S22. The
hand-off views (LEF, Liberty at SS, TT and FF each from its own session,
SPEF, one flat SDC for each mode, netlist, GDS and UPF) are built by
``make flow-shehnai_rob-handoff`` from this layout.

The routed clocks, measured on extracted wires by the project's own skew
script, are below. The partition's registers count with its own mean
latency (130.7 ps at SS, 75.6 ps at FF) added at its clock pin, and the 32
register-file clock pins lie between 6.0 ps before and 8.3 ps after the
core clock's mean at either corner.

===========  =========  =========  ===============  =====================
Clock        Mean (ps)  Skew (ps)  Port registers   Partition's registers
===========  =========  =========  ===============  =====================
core_clk SS  306.3      21.8       13.7 ps at most  2.7 ps before the mean
core_clk FF  183.5      26.2       15.4 ps at most  5.6 ps before the mean
ctl_clk SS   150.5      6.9        4.5 ps at most
ctl_clk FF   92.0       4.5        2.7 ps at most
===========  =========  =========  ===============  =====================

The partition's clock leaves the top through the always-on clock gate
``u_upper_clock_gate``, and every register-file clock pin hangs on the
register tree behind a buffer of its own. Scan enable reaches 14,520
scan-enable pins through a buffer tree of 700 nets of at most 54 loads
on the final layout. The 40 chains hold at most
443 flops, each on one clock and one supply; the six synchronizer flops
(core and control reset, power request) are kept out of scan, so no chain
ends on a synchronizer.

10. Stage times
---------------

The top's stages of SR24 with six threads, on a machine that CI's own
trial shared at eight: tree 173 s (448 s in SR23, where hold repair had
more to do), route with global route and repair 280 s, first ECO pass
279 s, second 200 s, finish with fill and GDS 32 s, skew 19 s, picture
15 s; placement took 45 to 81 s and synthesis 114 s. A pass with nothing
to repair and no marker takes about 80 s. The ECO's route is the one
stage whose time is open: in SR23 it circled for over 25 minutes before
it was stopped.

11. Clean build SR25
--------------------

SR25 is the top as a clean clone builds it from 73d61ee, around the
partition UR23, on eight threads. Three changes led to it. Placement now
buffers the partition's six scan outputs after their clamps, which
``buffer_ports`` had passed by. ``pwr_sw_req`` has a zero input delay, so
that its 833 ps bound starts a path in the layout's timer, and synthesis
therefore ran again. The ECO now aims at +5 ps of setup at the top, takes up
the nets of resized cells, and calls the router only when it has a net to
route. Each build on the way was stopped at a fault, as the table shows.

============  ================================================  ==============================================
Build         What it showed                                    Fix that followed
============  ================================================  ==============================================
2431e73       ECO -0.0 ps, second pass repaired nothing and     the router is not called without a net,
              routed anyway: -4.8 ps (``cmt_flush_done`` into   and the top's repair aims at +5 ps
              the dispatch group registers)
4649d23       route left 331 markers, 150 of them by the        larger box free of cells at the corner
              partition's corner, where 163 cells stood within
              8 um (96 in the ci build of 46cda87); the ECO
              circled there for 30 minutes and was stopped
1bb7096       route left 320 markers, 203 by the corner; the    the ECO's route is bounded at 20 minutes;
              ECO stopped at its bound with one short; the      the top reads its first pass
              second pass left those two nets open
============  ================================================  ==============================================

A trial pass that took up the 406 nets of every cell within 3 um of the
short circled between 11 and 21 markers, and was stopped after six
minutes. The markers by the corner are no longer a matter of cells. The
router's checker names shorts, end-of-line and cut spacing between many
different nets on M2 to M6 there, where the clamps' outputs leave their
fence northwards and the control region's nets turn east. The table gives
SR25 beside SR24.

=====================================  ==============  ==============
Figure                                 SR24            SR25
=====================================  ==============  ==============
Setup WNS at SS, every mode (ps)       +1.5            +8.1
Hold WNS at FF, every mode (ps)        +3.0            +5.9
Router markers after the last pass     0               1 (short, M6)
Unrouted nets, antenna violations      0, 0            0, 0
Ports meeting logic with no buffer     6               0 (flow)
Cells (no taps, fillers or macros)     103,303         102,230
Cell area (um2)                        14,496.3        14,507.2
Row utilization with taps              67.4%           67.4%
SLVT share                             14.9%           14.3%
=====================================  ==============  ==============

The short joins ``_035724_`` and ``_035971_`` on M6 at (30.5, 142.5) um and
stands in the pending list. Sign-off judged SR25 in run shehnai_rob_2
(``runs/signoff_shehnai_rob.rst``).

12. Build SR26 with narrower M9 straps
-------------------------------------

Sign-off's DRC on SR25 failed the width of the top's M9 straps, 4.4 um
where the deck allows 2.0 um (M9.W.5). The grid's M9 straps, at the top
and over the partition, are now 2.0 um wide and 1.0 um apart, the deck's
spacing for M9 wider than 1 um (M9.S.8), every 6.0 um in place of every
10.8 um: 3.6 um of M9 for each rail in 10.8 um, where there were 4.4.
Nothing else changed. A new machine built the partition again from
0b679cd (UR24, the same flow figures as UR23) and the top from 81cbb7d
(SR26) in the working tree, on eight threads.

Routing left 320 markers, as on SR25. Of the 274 places in the router's
report (``route/drc.rpt``), 204 lie within 12 um of the partition's
north-east corner. The ECO's router took them from 607 at its first pass
to 2 at its 35th and to none at its 42nd, in 12 minutes and 23 seconds,
inside its 20-minute bound. The corner is therefore no better than on
SR25: the router happened to finish there this time, and a build under
more load may stop at the bound with markers again.

=====================================  ==============  ==============
Figure                                 SR25            SR26
=====================================  ==============  ==============
Setup WNS at SS, every mode (ps)       +8.1            +9.4
Hold WNS at FF, every mode (ps)        +5.9            +6.6
Router markers after routing           320             320
Router markers after the ECO           1 (short, M6)   0
Unrouted nets, antenna violations      0, 0            0, 0
Cells (no taps, fillers or macros)     102,230         102,230
Row utilization with taps              67.4%           67.4%
SLVT share                             14.3%           14.3%
=====================================  ==============  ==============

``make check-flat-timing`` on SR26 and UR24 read setup +7.7 ps (full
window, SS) and hold +4.8 ps (FF) across both levels, every mode met.

13. Build SR27 with a 40-minute ECO bound
-----------------------------------------

The ECO's route bound was raised from 20 to 40 minutes (1,200 to 2,400 s)
after CI's clean clone of ee04169, built beside other runs, took 1,145 s
to clear the corner. A new machine built both levels from 360e844 on
eight threads (UR25 and SR27); the partition's ECO was run again under
the new bound and gave the same DEF, so the top's stages read the same
inputs. The ECO's router took the corner from 607 markers at its first
pass to none, in 738 s, with the figures of SR26: setup +9.4 ps at SS,
hold +6.6 ps at FF, every mode, no marker, unrouted net or antenna
violation, 102,230 cells, 67.4% of the rows, 14.3% SLVT. CI's clean clone
of e4c40ec, run beside the two sign-off runs, took 717 s in the same
ECO. ``make check-flat-timing`` on SR27 and UR25 read setup +7.7 ps (full
window, SS) and hold +4.8 ps (FF). The layout picture is that of SR26.
Sign-off judged SR27 in run shehnai_rob_4.

14. Builds SR28 and SR29 with the partition's new grid
-----------------------------------------------------

The partition UR26 has M7 straps every 4.752 um and M6 straps over its
register files (``runs/rob_upper_route.rst``, section 11), so its LEF has
five M7 pins of each rail where UR25 had three, and the top was built again
from 16365d8 on eight threads. Placement and the tree took the new views;
the router left 410 markers, and the ECO cleared them in 306 s (SR28): setup
+4.4 ps at SS and hold +8.8 ps at FF in every mode, with no marker,
unrouted net or antenna violation, 103,387 cells, 68.1% of the rows, 13.5%
SLVT.

``make check-flat-timing`` then failed on SR28, with setup -5.9 ps in the
full window at SS on two endpoints (-11.3 ps in all). The worst path,
to ``u_commit.bank_ok_q[0]``, starts at a payload register file of the
partition, whose read takes 239.8 ps flat, and passes a clamp and a weak
AO22 before the commit logic.
The partition's timing view gave the same stretch 9.5 ps less than flat
timing. The view is written without derates, and the top derates it by the
5% of its cells, where the constraints derate the register files by 10%;
the 5% left out is 11 ps on a 218 ps read. A view written with the
derates set gave the same tables as one written without them, and the top
can derate the view only by one factor for all its arcs, which would load
the commit loop's crossing with the register files' share too.
The top's ECO now aims at +16 ps instead of +5 ps, which covers that share
and the drift of a second route.

The ECO of SR29 resized 17 cells, routed 324 nets again, and ended in
505 s with no marker.

The table compares the two builds with SR27.

==============================  ===========  ===========  ===========
Figure                          SR27         SR28         SR29
==============================  ===========  ===========  ===========
partition                       UR25         UR26         UR26
ECO setup margin (ps)           5            5            16
setup at SS, flow (ps)          +9.4         +4.4         +11.1
hold at FF, flow (ps)           +6.6         +8.8         +7.6
setup at SS, flat (ps)          +7.7         -5.9         +1.4
hold at FF, flat (ps)           +4.8         +8.8         +7.8
router markers after the ECO    0            0            0
cells                           102,230      103,387      103,387
==============================  ===========  ===========  ===========

The flat figures are the worst of every mode at SS and FF. Sign-off judged
SR29 in run shehnai_rob_5. The layout pictures of both levels are now
those of UR26 and SR29.

15. The 62% outline (SR30 to SR34)
----------------------------------

The top was laid out in the outline that 62% starting utilization gives
(die 240.192 by 151.2 um, core 26,262 um2), with the partition's views
carrying its register files' derate and the ECO aiming at 5 ps. Each run
below was built on eight or six threads in the build folder of the
experiment, from the commit named.

=====  ==================================  ================  ==================  =================
Run    Floorplan and RTL                   Markers after     Flow after the ECO  Result
                                           routing           (setup SS / hold
                                                             FF, ps)
=====  ==================================  ================  ==================  =================
SR30   partition UR28 at the south-west,   not routed        -11.2 at global     judged at global
       control above it, first payload                       route               route
       macro facing east; RTL 5d02b5d
SR31   partition UR32, every payload       0                 +11.1 / +5.4        ECO in 104 s
       macro facing west; RTL 5d02b5d
SR32   as SR31; synchronous reset RTL      336, 111 at       not reached         ECO circled
       (2c282fd)                           the partition's                       between 10 and 42
                                           corner                                markers for 20
                                                                                 minutes, stopped
SR33   control region at the south-west,   261, 139 at       not reached         stopped after
       partition on it; RTL 2c282fd        the top's M6                          routing
                                           strap ends
SR34   as SR33, the top's M6 and M8        223               +5.9 / +1.6         ECO in 104 s, no
       straps on the partition's lines                                           marker left
=====  ==================================  ================  ==================  =================

At global route SR30 had 6% of the die above the router's capacity, up to
138% by the store-data macros, and its worst path ran from dispatch into
the partition's payload write data. SR31 routed with no marker before its
ECO, so the outline closes where the floorplan gives the corner of the
partition room.

The synchronous reset logic of 2c282fd loads the partition's corner further:
every net between the control region above the partition and the rest of
the top passes under the payload row there, and SR32 left 111 of its 336
markers in x 30.8 to 39.5 um and y 122.8 to 129.7 um, where its ECO
circled. Its routed timing also failed by 13.9 ps from ``ctl_rst_n`` to
``axi_wready``, whose bound was one core period less the 750 ps output
budget; the control pin is now bounded at the ctl_clk period.

The control region therefore moved to the south-west corner, below the
partition, whose north-east corner then meets the north edge, and the
control region's nets leave east into the LSQ region (SR33). The partition
then stood 25.92 um up, 4.32 um off the lines of the top's M6 straps,
whose ends met the partition's M6 pins: 139 markers lay on M5 and M6 at
x = 31.2 um along its east edge, all of them against VDD or VSS. In SR34
the top's M6 and M8 straps are offset by the partition's height above the
core's origin, so they run on the partition's own lines. None of SR34's
223 markers lies at the partition: 138 stand by the first trio of
store-data macros (x 120 to 175 um, y 0 to 35 um), whose step the narrower
notch cut from 20.7 to 19.0 um, and 39 by the third and fourth payload
macros. The ECO cleared them in 104 s, against 505 s on SR29, and left
setup +5.9 ps at SS and hold +1.6 ps at FF in every mode, 100,782 cells
and 76.6% of the rows. Flat timing of SR34 read +4.2 ps of setup and
+0.9 ps of hold in the full window, within 2 ps of the flow, so the
partition's views now carry what the top needs. Its scan shift mode
failed by 3,008 ps on the new path from ``core_rst_n`` to ``pwr_sw_ack``,
which the scan shift constraints now leave to the functional modes.

16. The final build at LQ_DEPTH 51 (SR35 and SR36)
--------------------------------------------------

At ``LQ_DEPTH`` 51 the outline that 62% gives grows to a core of 255.744
by 155.52 um, and the floorplan follows it by its derived places: the
control region is 34.56 um high, the ROB and LSQ boundary lies at the
notch's height, and the store-data and payload steps widen to 21.2 and
11.7 um. The trial SR35, from d306cb5 in a core 1.728 um narrower, routed
with no marker but missed setup by 46.3 ps at SS (TNS -1,172 ps) on the
free counters of both queues: the count freed in a cycle arrives from
``st_drain_ready`` (SQ) and from commit (LQ), and was added, compared and
saturated after it. At 36ee4bd each counter forms its next value for every
count that a cycle can free, and the late count selects it.

SR36 is that build, made by make on eight threads: placement +9.1 ps, the
global route -88.3 ps before repair and -10.8 ps after it, 5% of the die
over the router's capacity, and -5.9 ps after routing with 324 markers,
76 by the first store-data trio and 70 by the payload row, none at the
partition. The ECO cleared them in 131 s and left setup 0.0 ps at SS and
hold +6.3 ps at FF in every mode, 126,664 cells, 77.9% of the rows and
15.9% SLVT.

17. The last violations and the markers (SR37 to SR42)
-----------------------------------------------------

Six builds from the RTL of 36ee4bd followed SR36, each from one change,
the top alone (the partition's layout is UR33's in all of them). Each was
made by make on eight threads unless the table says otherwise.

=====  ==================================  ====================  ===============
Run    Change                              Result                Decision
=====  ==================================  ====================  ===============
SR37   zero input delay on both reset      route -27.5 ps        taken out
       pins                                (TNS -1,685 ps),
                                           ECO -20.9 ps
SR38   routability-driven global           placement and tree    stopped after
       placement, five threads             equal to SR37's       the tree
SR39   SR36's inputs, the ECO's repair     route -5.9 ps with    the final
       prices area at 20% a percent of     324 markers, ECO      build
       period                              +0.1 ps, no marker
SR40   a third of M6 taken off global      396 gcells over       dropped
       routing over each store-data macro  capacity
SR41   a second ECO pass on SR39, six      setup -2.1 ps,        dropped
       threads                             hold -35.7 ps at FF
SR42   the ECO's price at 60, six threads  repair as SR39's,     dropped
                                           route -5.6 ps
=====  ==================================  ====================  ===============

SR37 gave the reset pins a zero input delay, which the layout tool needs
to time each synchronizer's first stage. Synthesis and timing-driven
placement then timed the pins' masks on every port and handshake of the
core domain, whose fanout crosses the die from the control region:
synthesis grew to 100,670 cells, placement read -1.6 ps against +9.1 ps,
and the global route repaired only to -34.6 ps. The two first stages
stay listed as untimed by the layout tool's own check; sign-off times the
pins under the bounds of the constraints.

SR39 is SR36 again, stage by stage through routing (placement +9.1 ps,
global route -88.3 ps before repair and -10.8 ps after, -5.9 ps and 324
markers after routing), which shows the flow repeats on eight threads.
The ECO's repair ends on the SQ free counter at each price tried: its
table at 20 and at 60 is the same, 171 cells resized and the last three
endpoints left, where it reports that further steps cost more area than
they gain. SR39's ECO ends at +0.1 ps of setup at SS and
+6.3 ps of hold at FF in every mode, with no marker. Flat timing of SR39
reads +0.6 ps in the full window and -0.05 ps (TNS -0.1 ps) in the half
window at SS, at ``u_store_queue.free_q[4]`` and ``st_drain_addr[17]``,
both from ``st_drain_ready``, and hold +5.0 ps at FF.

A clock delay on the free counter's registers was considered and not
made. Their own outputs have over 95 ps of slack, but their clock already
arrives at about 335 ps, at the late end of the tree's 313 to 336 ps,
and a buffer of 12 ps or more would break the 30 ps skew bound of the
flow's skew stage. The route of SR42 on six threads shows that the
router's result depends on the thread count, so CI must keep eight. A
clean clone of e89fe47 run through ``.ci/run`` on eight threads rebuilt
both levels' GDS byte for byte equal to SR39's and UR33's, in 35 minutes
beside the top's sign-off run.

Neither placement change moved the markers. Routability-driven placement
placed every cell as before, so the congestion is below what makes the
placer swell cells, and the capacity cut over the store-data macros
overflowed the global route. The markers lie where the store-data
macros' read data and the load queue's logic beside the first trio cross
the macros on M6, the only horizontal layer over them, and at the
payload row's channel, where 8-input OA332 and AO332 cells crowd the
pins. The ECO clears them in about two minutes.

18. The late selects kept through synthesis (SR43 to SR51)
----------------------------------------------------------

Flat timing of SR39 read -0.05 ps in the half window at SS on
``u_store_queue.free_q[4]`` and ``st_drain_addr[17]``. Both paths start at
``st_drain_ready``, whose budget leaves 418 ps of the cycle. The wire on
them is short (the input buffer drives 7 fF), and the delay is in the
gates: 14 behind the input buffer to the counter and 12 to the address
register, where the RTL selects the counter's next value and loads the
port registers with one gate each behind the ready inputs. Synthesis saw
slack on these paths and folded the select into the adders and into the
32-entry read of the address and mask, and the layout's repair rebuilt the
same cones further (cells named ``remap``). Both endpoints' clocks also
arrive 43 ps before the registers' mean, which the budget counts from.

.. code-block:: text

   415.0  761.8 v input external delay
    14.1  775.9 v st_drain_ready[0] (in)
    29.0  804.9 v input17264/Y (BUFx6f_ASAP7_75t_SL)
   ...    (12 gates: OR2, AND2, 3 inverters, OAI22, OA21, AO221, 2 MAJ, AO21, XNOR2)
    11.8 1088.7 ^ remap22135/Y (OAI21x1_ASAP7_75t_SL)
          1088.7   data arrival time
          1088.7   data required time
             0.0   slack (VIOLATED)

The fix is in the RTL (commit b03f1f4): the free counters' next values in
both queues and the drain's next address and mask are declared with the
``keep`` attribute, so they stay nets and the late count or ready input
meets them in the last select. The change was reviewed as C-5 (design
review, Review of C-5) and is a re-freeze (freeze record, section 5).
The synthesized netlist of the new RTL was proved equal to the frozen RTL
of 36ee4bd in both modes of the equivalence job.

Every build below was made by make on eight threads. Each changes one thing
against the build named in its row. SR44 to SR49 tried to close the paths
that a new synthesis brought up once the SQ paths had left the worst list.

=====  =======================================  ===============  =============  ===========  =============
Run    Change                                   Placement (ps)   Route (ps)     Markers      ECO (ps)
                                                                                before ECO
=====  =======================================  ===============  =============  ===========  =============
SR43   SQ next values kept (from SR39)          +10.5            -4.7           0            -4.1 full,
                                                                                             +5.4 half
SR44   SR43 with a free site each side of the   +9.6             -16.9          0            -17.8
       8-input AO332 and OA332 cells
SR45   SR43 with the global route's repair at   +10.5            -18.8          0            -3.3 full,
       the ECO's area price                                                                  -0.3 half
SR46   SR45 in the 1.728 um narrower core that  +11.9            -51.9 at       not routed   not run
       SR43's netlist gives                                      global route
SR47   SR43 with the error injection's hit and  -21.8            -58.7 at       not routed   not run
       slot words kept in dispatch                               global route
SR48   SQ and LQ next values kept               +11.2            -65.2 at       not routed   not run
                                                                 global route
SR49   SR47 and SR48 together, narrower core    +8.2             not routed     not routed   not run
SR50   SR48 on the partition UR35               +10.9            +7.6           0            +7.6, ECO
                                                                                             left it
SR51   frozen RTL (SR39's netlist) on UR35      +9.2             -6.9           0            -5.1
=====  =======================================  ===============  =============  ===========  =============

SR43 took the SQ paths out of the worst list (``st_drain_valid`` is the
nearest port path, at +68 ps), and its synthesis gave 95,961 cells against
99,937. The worst path then ran from the control register
``u_ctl_regs.inject_armed`` through the error injection's hit and slot
select into the partition's ``pl_wr_data`` pins (12 gates), which the
ECO's sizing could not close. The global route's repair at a higher area
price (SR45) and a kept injection hit (SR47) each made the top worse, and
the injection change brought the LQ free counter to -58.7 ps: the LQ
counter has the same late count, from commit, so SR48 keeps its next
values too. SR48 and SR50 differ only in the partition below the top, and
missed by 65 ps at global route against +7.6 ps after routing, so the
top's closure still varies by tens of ps between draws of synthesis and
placement. SR50 is the build kept. Its synthesized netlist gives the same
outline as the frozen one (62.1% of the 29,830 um2 core), the floorplan
check passes, and the release build reproduced it.

Flat timing of SR50 (``make check-flat-timing``) reads +7.6 ps of setup at
SS in the full and half windows, +335 ps in scan shift, and +4.9 ps of
hold at FF, with no boundary path open. The ECO found every mode above its
+5 ps aim and changed nothing.

19. Router markers before the ECO
---------------------------------

SR39 left 324 markers after detailed routing. They lay in two places: 97
over the first store-data macro of store pipe 0 (x = 128 to 140 um, y = 20
to 36 um), 71 of them on M6, where the load queue's logic and the macros'
read data cross the macros, and 93 in the payload row's channel (x = 68 to
76 um, y = 130 to 140 um), 48 of them on M2, beside a row of 8-input OA332
and AO332 cells (62 and 27 of them in that window). The global route gave
5% of the die more demand than detailed routing can fill, up to 141% near
(177.8, 19.4) um between the store-data trios.

Three attempts were made at the cause. Routability-driven placement (SR38)
and a third of M6 taken off over the store-data macros (SR40) are in
section 17. SR44 kept a free site on each side of every AO332 and OA332
cell in placement: no such cell abutted another (6,933 of 10,825 did in
SR43), the route left no marker, and setup fell by 12 ps against SR43. The
markers were also gone in SR43, SR45, SR50 and SR51, which have no padding,
so the padding was not kept. The first two of these differ from SR39 in
synthesis alone, and SR51 in the partition below the top alone. SR50's
global route gives no area over the detailed router's fill (no such
warning), the first detailed pass starts at 20,328 violations against
23,288, and the router ends with none.

20. Not checked
---------------

The figures of this record are the flow's own, on the kit's extraction
rules, with the register files' typical-only timing, so paths through them
are estimates. The flow timed the top with the partition's Liberty views.
Flat timing of SR39 with UR33 is given in section 17 and that of SR50 with
UR35 in section 18. Sign-off's run on SR39 is shehnai_rob_7 (sign-off
record of the top, section 7), and the release run of SR50 is named in the
README. The router's and the ECO's results depend
on the thread count (SR41 and SR42 on six threads), so the figures hold for
eight threads alone. Placement and the tree gave identical results at three
and six threads (SR20 and SR21).

Sign-off's run on SR24 found the six partition scan outputs
(``scan_out[0]`` to ``scan_out[5]``) driven straight by their clamps with no
buffer at the port, since the flow keeps the clamps and their input nets out
of repair. Placement now puts a buffer between each scan clamp and its port
(``port_buffer`` cells, six in SR39's netlist), and sign-off's electrical
check passes on SR39. The pending list has no row for it, and
``scripts/check_clamps.py`` checks the clamps, not these buffers.

The ECO's route ends at a bound of wall time, so on a slower or busier
machine it can stop at a different count of markers. SR50 left no marker
for it, so its ECO routed nothing. Whether the store-data crossing and the
payload channel stay clear in later draws is not known: SR39 and SR36 left
324 markers there, and nothing in SR50's floorplan changed at those places.
