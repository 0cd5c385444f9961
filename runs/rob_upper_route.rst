.. ===========================================================================
.. rob_upper_route.rst   Clock tree and routing of the rob_upper partition
.. ===========================================================================

rob_upper clock tree and routing, runs UR1 to UR33
==================================================

The partition was taken from its placements (runs.csv U5 for UR1 to UR3, U6
for UR4 and UR5, that of 14:25 UTC from 915cb9e for UR6, and U8 for UR7;
784 scan flops on ``clk``, eight payload register files in two columns at
its west edge) through the clock tree, routing, fill and GDS. UR8 to UR22
rebuilt it with its grid inside the die, straps over the register files, a
buffer on every port, a shorter pin range and a narrower macro halo
(sections 4 to 7), and UR27 to UR33 fitted it to the 62% outline
(section 12). The picture is of UR33, the final layout.

.. image:: rob_upper_route.png
   :width: 25%

Every figure is timed at the slow corner (SS) for setup and at SS and the fast corner (FF)
for hold, in one session with a scene for each corner, with the partition's
full-window constraints read again on the built tree so that its port
budgets count from the mean register arrival.

1. Register file clocks
-----------------------

The tree builder puts register file clock pins on a branch of their own.
They were first taken off the clock net, the tree built for the flops, and
each pin then joined the leaf net of the flop nearest to it (UR1). That
hung ten pins on one leaf, whose wire ran the length of the macro column:

.. code-block:: text

   network latency complete_q[146]$_DFF_P_/CLK          52.71
   network latency g_macro[3].u_payload.u_macro/rclk   369.57
   repaired  slow setup wns  -98.4   hold wns -203.3   (1,946 hold buffers)

A leaf buffer of its own for each pin, beside the leaf of the nearest flop
and driven from that leaf's input net (UR4), cured the load but left the
register files 22 to 53 ps behind the flops' mean at SS: the buffer drove
the 25 fF clock pin over up to 40 um of wire.

The fix that stands (UR5) takes each clock pin off the clock net before the
tree and feeds it from a buffer (BUFx4) placed at the pin. The tree builder
then sees a buffer input, balances the time behind it against the flops,
and hangs it on the register tree like a clock gate. The project's own
measurement (``scripts/clock_skew.tcl``) on the two placements after the
tree:

=============================  ==================  ==================
Figure (SS, placement wires)   UR4 leaf buffers    UR5 pin buffers
=============================  ==================  ==================
Flop latency, mean (ps)        116.8               144.2
Flop skew (ps)                 30.1                14.0
Register files from the mean   +21.9 to +53.0      -11.7 to -0.6
Hold buffers after the tree    1,635               1,018
=============================  ==================  ==================

2. Supply straps at the east edge
---------------------------------

The first detailed route (UR2) ended with 17 markers. Six were M6 spacing
between the grid's VSS and VDD_SW straps, which run to the east edge, and
signal pins placed on the next track:

.. code-block:: text

   violation type: Metal Spacing  srcs: net:VSS net:head_exc[0]
       bbox = (25.5200, 65.8410) - (25.9200, 65.9040) on Layer M6

The route stage now cuts such a strap back by 0.6 um from the edge, and the
supply pin shapes with it, before anything is routed (11 straps). Cutting
every strap back to the die as well (UR3) traded the other 11 markers for 16
non-rectangular M3 shapes at the via stacks of the rails on the die's edge,
so that was dropped. The 11 markers left are the M5 straps, which the grid
draws 9 nm past the die at both ends; they are the grid's to trim and have
been reported to its owner. Its placement U8 now keeps the pins off the
tracks beside the straps, so the cut finds nothing to do there (UR7).

3. Results of UR7
-----------------

The table gives UR7 (placement U8, setup repaired in the functional mode
alone, scan enable and test mode free for buffering and hold), the layout
that sections 4 to 7 start from. UR6, on the placement of 14:25, routed to +8.7 ps of setup and
+13.9 ps of hold at FF with the same 11 markers.

=====================================  =============  =============
Figure                                 After tree     After routing
=====================================  =============  =============
Setup WNS / TNS at SS (ps)             +21.1 / 0      +14.1 / 0
Setup WNS at FF (ps)                   +104.2         +100.9
Hold WNS at SS (ps)                    +36.8          +47.6
Hold WNS at FF (ps)                    +10.4          +13.1
Global route overflow                  n/a            0
Router markers                         n/a            11 (Outside Die, M5)
Antenna violations                     n/a            not applicable
Cells (no taps, fillers or macros)     11,124         11,202
Row utilization with taps              60.6%          61.0%
SLVT share                             9.9%           16.9%
=====================================  =============  =============

Antennas are not judged in any run of this record, because the kit's
technology LEF has no antenna rules, and sign-off reports that item as not
applicable.

In the scan shift mode (10 ns) the finished partition holds by +13.1 ps at
FF and +47.6 ps at SS, on the shift paths into the SI pins, which hold
repair reached with scan enable free. Setup was -19.8 ps on global routes
before repair there, +9.6 ps after.
Global routing leaves 30.7% of the die above what detailed routing can
fill, up to 119% at (19.4, 41.0) um; detailed routing clears every marker
there all the same. The routed clock, measured on extracted wires, is
below.

=========  ============  =========  ===========================  ==================
Corner     Mean (ps)     Skew (ps)  Port registers off the mean  Register files
=========  ============  =========  ===========================  ==================
SS         133.7         10.4       5.8 ps at most               -7.4 to -2.7 ps
FF         78.7          7.6        4.4 ps at most               -5.6 to -2.7 ps
=========  ============  =========  ===========================  ==================

Every flop counts as a port register here, since the partition's reset
input reaches them all. Run on the placed partition, with no tree, the same
script fails as it should (skew 516 ps, a port register 282 ps from the
mean).

Stage times with six threads: tree 22 s, routing 48 s, finish with the GDS
5 s, skew measurement 4 s, views of three corners 128 s.

4. Grid over the register files
-------------------------------

Sign-off read the drop of the routed partition (UR7) far above its 0.5%:

.. code-block:: text

   fail drop/VDD_SW: 3.7891 % (at most 0.5), 26.5 mV at g_macro[7].u_payload.u_macro (12.544, 120.324)
   fail drop/VSS: 3.821 % (at most 0.5), 26.7 mV at g_macro[7].u_payload.u_macro (12.544, 119.556)

Sign-off counts each register file at 7.56 mW, the kit Liberty's 6.56 mW
and the specification's 1.0 mW added to it, so 60.5 of the partition's
64.0 mW are register files. A register file draws its current through
eleven M4 stripes of each supply, 5.9 um long and 0.096 um wide, and the
core's M5 straps (5.4 um apart for each rail) cross a 6.08 um macro once or
twice. The M4 stripes and those few V4 cuts carried most of the drop.

The fix gives the register files a macro grid of their own: M5 straps of
each rail every 1.08 um over the macro, joined to every M4 stripe below and
to the core's M6 straps above. The same grid stage now also cuts each
strap end that passed the die by 9 nm, where no via stands on it, back to
the die, with the M7 supply pins drawn on those straps; that removed the
11 Outside Die markers of UR7. Three other grids were tried on the way.

The table gives sign-off's drop at its own power (``signoff run ... --only
ir`` on each routed trial), and the project's estimate
(``scripts/ir_estimate.py``, fed over the M7 pins as sign-off feeds the
partition) at the specification's 1.0 mW a register file, with the
partition's other cells at sign-off's 3.49 mW.

=====================  =================  ==================  ===============  ==========
Run, grid change       Sign-off drop      Estimate at 1.0 mW  Router markers   Setup SS
                       VDD_SW / VSS       VDD_SW / VSS                         (ps)
=====================  =================  ==================  ===============  ==========
UR7, none              3.79% / 3.82%      0.70% / 0.50%       11               +14.1
UR8, M5 straps         1.41% / 1.25%      0.26% / 0.21%       0                +4.5
UR9, also M6 straps    0.87% / 0.76%      0.17% / 0.13%       0                -7.5
every 2.16 um
UR10, also M7 every    not routed         not estimated       global route     n/a
5.4 um                                                        overflow
=====================  =================  ==================  ===============  ==========

UR10 stopped in global routing (``[ERROR GRT-0116] Global routing finished
with congestion``), since M7 is the partition's top signal layer. UR9's M6
straps took detailed routing from one minute to 5.5, and with the shorter
pin range of section 5 the same grid ended with 40,895 router markers
(UR10b), because the west column's 600 payload pins cross the east column
on M6. The partition therefore keeps the M5 straps alone. Its drop at the
specification's power is estimated at half its 0.5%, while sign-off, which
cannot be given the specification's figure in place of the Liberty's,
reads it at its own power as in section 5.

5. Port buffers and the pin range
---------------------------------

Sign-off's electrical check failed on ports with no buffer. In UR7's final
DEF three inputs still met logic directly:

.. code-block:: text

   - head_row_hot[6] ( PIN head_row_hot[6] ) ( rebuffer85 A ) ( _09300_ B1 ) ( _09257_ A2 ) ...

The buffer that placement puts on every port was taken out again by setup
repair (``Removed 169 buffers`` at placement). Neither a don't-touch on the
port nets nor one on the buffers kept them in the layout tool; setup repair
that removes no buffer did, at placement, after the tree and on global
routes, and the flow now runs it so at both levels. The pin range also ends
4.32 um short of the north-east corner, where the top had no track left for
the last pins' wires.

With a buffer on every port the commit loop's crossing (``head_row_hot`` to
``head_valid``, 223 ps from pin to pin) came out at -3.1 ps (UR11, UR12). A
placement repair aimed at +40 ps gave -6.0 ps on another draw (UR14), and
one at +20 ps gave +1.5 ps (UR13); the partition's settings keep +20, and
the make-built run from the committed tree (UR15) repeats UR13 exactly.

The table compares the routed partition before and after, from the flow's
own timing on extracted wires.

=====================================  ===============  =============
Figure                                 UR7              UR15
=====================================  ===============  =============
Setup WNS / TNS at SS (ps)             +14.1 / 0        +1.5 / 0
Hold WNS at SS / FF (ps)               +47.6 / +13.1    +26.4 / +12.1
Router markers                         11               0
Unrouted nets                          n/a              0
Antenna violations                     not applicable   not applicable
Ports meeting logic with no buffer     3                0
Cells (no taps, fillers or macros)     11,202           11,280
Row utilization with taps              61.0%            62.3%
SLVT share                             16.9%            14.8%
Sign-off drop VDD_SW / VSS             3.79% / 3.82%    1.68% / 1.25%
=====================================  ===============  =============

Four inputs of UR15 drive two buffers each and ``test_mode`` drives
nothing; the skew measurement passes. Sign-off's own timing of UR15 passed
every item (setup +21.7 ps, hold +11.4 ps, electrical 13 of 13).

6. Rails beside the register files
----------------------------------

Sign-off on UR15 passed every timing item (setup +21.7 ps, hold +11.4 ps,
electrical 13 of 13), but its VDD_SW drop had moved off the register
files:

.. code-block:: text

   fail drop/VDD_SW: 1.6803 % (at most 0.5), 11.8 mV at clkmacro_g_macro_6_u_payload_u_macro_wclk (16.983, 108.27)
   fail drop/VSS: 1.2543 % (at most 0.5), 8.78 mV at g_macro[1].u_payload.u_macro (3.04, 80.676)

The rows east of the east macro column began at x = 16.686 um, 0.13 um
past the edge of the VDD_SW M5 strap at 16.5 um, so their VDD_SW rails
hung 5.2 um from the next strap at 21.9 um, and the register files' clock
buffers sit at their loose ends. That part of the drop does not depend on how the
register files are counted. Moving every M5 strap 0.2 um east (UR16) joined
the rails but the route did not close (27,954 markers, a global route up to
153% near the pins). A macro halo of 0.756 um in x instead of 1.08 um lets
those rows start at 16.362 um, under the strap, and leaves the straps where
they were (UR17): the route closed with no marker, and sign-off's worst
VDD_SW point went back to a register file at 1.40%.

7. Hold repair in every mode (UR18 to UR22)
-------------------------------------------

The flow then repaired hold in the scan shift mode as well, and the build
from the committed tree of 3520109 (UR18) came out of its ECO stage at
-2.9 ps of setup, which sign-off confirmed:

.. code-block:: text

   fail setup/full_window/SS: -0.001573 ns (at least 0), bist_active to g_macro[4].u_payload.u_macro/wdata_in[24]; 1 of 2064 endpoints miss

The path carries four hold buffers (190 ps at SS) in front of the register
file's write data. On UR19 (a placement margin of 30 ps) the route met
every scene with no marker, and the ECO stage then found
``fast_scan_shift hold wns -23.8``, added 145 hold buffers and stopped in
global routing. The scan shift scenes are made after the stage has
extracted its parasitics, so they are timed with no wire load. Timed with
the parasitics, the same pin meets hold by +16.1 ps:

=======================================  =============================
Order in the stage                       Hold at wdata_in[9], FF, shift
=======================================  =============================
Extract, then make the shift scenes      -23.8 ps
Make the shift scenes, then extract      +16.1 ps
=======================================  =============================

The stages now give the new scenes parasitics before hold repair. Trial
UR21 with that change had 379 fewer cells than UR18 after the ECO, and
the slow view's setup time at ``pl_wr_data[225]`` fell back from 248.1 ps
to 143.8 ps. The make-built run from the committed tree of dbabcea (UR22)
reproduces UR21 exactly and is the partition's final layout. Sign-off read
it as follows (``signoff run ... --only timing,ir,placement,grid,macros,routing``
on a copy of its final DEF and GDS):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD_SW: 1.4049 % (at most 0.5), 9.83 mV at g_macro[0].u_payload.u_macro (3.04, 62.004)
         fail drop/VSS: 1.256 % (at most 0.5), 8.79 mV at g_macro[1].u_payload.u_macro (3.04, 80.676)

Of the 64.0 mW that sign-off draws, 52.5 mW are the kit Liberty's power of
the eight register files (6.56 mW each, mostly a fixed energy on every
clock edge) and 8.0 mW the specification's 1.0 mW added to each. The
specification counts 1.0 mW alone, and at that figure, with the other cells
at sign-off's 3.49 mW, the project's estimate reads 0.26% on VDD_SW and
0.21% on VSS, against the partition's 0.5%. Sign-off can be given no
figure in place of the Liberty's, so its drop stands in the pending list
as a fault of the tool.

The table compares the routed partition before and after, from the flow's
own timing on extracted wires and from sign-off.

=====================================  ===============  =============
Figure                                 UR7              UR22
=====================================  ===============  =============
Setup WNS / TNS at SS, flow (ps)       +14.1 / 0        -0.9 / -0.9
Hold WNS at SS / FF, flow (ps)         +47.6 / +13.1    +44.1 / +12.5
Sign-off slack items                   not run          36 of 36
Router markers                         11               0
Unrouted nets                          n/a              0
Antenna violations                     not applicable   not applicable
Ports meeting logic with no buffer     3                0
Cells (no taps, fillers or macros)     11,202           11,367
Row utilization with taps              61.0%            60.2%
SLVT share                             16.9%            16.9%
Sign-off drop VDD_SW / VSS             3.79% / 3.82%    1.40% / 1.26%
Estimated drop at 1.0 mW a macro       0.70% / 0.50%    0.26% / 0.21%
=====================================  ===============  =============

The flow's one setup miss is the commit loop's crossing
(``head_row_hot[1]`` to ``head_exc[4]``), which sign-off times at no miss;
on UR15 sign-off read that crossing about 20 ps better than the flow.

8. ECO of the clean build (UR23)
--------------------------------

UR22's ECO found the flow's one setup miss (-0.9 ps), resized two cells and
then routed the whole block again with no net taken up, so its result
depended on what the router reworked. The ECO now takes up the nets of every
resized cell as well as of moved and new ones, and calls the router only
when it has a net to route. A clean clone of 4649d23 built UR23 with it on
eight threads. The repair resized the same two cells, the router took up
their four nets, and the flow read +0.2 ps at SS and +12.5 ps at FF with no
marker. A second build from 7f9cd78 gave the same DEF, byte for byte.
Sign-off judged UR23 in run rob_upper_4 (``runs/signoff_rob_upper.rst``).

9. Build UR24 on a new machine
------------------------------

The partition was built again from 0b679cd on a new machine, on eight
threads, with no change to its inputs since UR23. The flow read the same
figures: setup +0.2 ps at SS, hold +12.5 ps at FF, no marker, 11,367 cells,
and the same layout picture, byte for byte. Sign-off judged it in run
rob_upper_5.

10. Build UR25 on a new machine
-------------------------------

The partition was built again from 360e844 on a new machine, on eight
threads (UR25). Its ECO ran a second time when the ECO route's time
bound was raised from 20 to 40 minutes, and finished in 7 s with the
same result, so no later stage ran again. The flow read the figures of
UR24: setup +0.2 ps at SS, hold +12.5 ps at FF, no marker, 11,367 cells.
Sign-off judged it in run rob_upper_6.

11. Grid over the register files (UR26)
---------------------------------------

Sign-off's drop on UR25 lay on the register files' own supply stripes,
1.40% on VDD_SW and 1.26% on VSS against 0.5%. The west column's macros
drew their current along 5 um of M6 from one M7 strap at their west edge,
since the M7 straps stood 10.8 um apart, and the core's M6 straps, 5.4 um
apart, fell on the lower edge of some macros, where they joined none of
the M5 straps over them. The M7 straps now stand 4.752 um apart, half the
step of the two macro columns, so that a pair lies over the middle of each
register file, and the register files' own grid adds M6 straps every
2.7 um, joined to the M5 straps below and to the M7 straps above.

The project's estimate, with the register files at sign-off's power and
the grid alone, compared the candidates below, and each was routed on a
trial build.

==============================================  ===============  =========================
Grid over the register files                    Estimate         Trial route
==============================================  ===============  =========================
UR25 (M7 every 10.8 um, M5 every 1.08 um)       1.95% / 1.54%    clean (UR25)
M7 every 4.752 um and M6 every 2.7 um           0.59% / 0.60%    clean, chosen
the same and M5 every 0.54 um                   0.47% / 0.45%    thousands of markers
the same and M5 0.216 um wide                   0.47% / 0.50%    thousands of markers
M5 every 0.54 um and M6 every 1.35 um           0.29% / 0.33%    global route overflow
M5 0.216 um wide and M6 every 1.8 um            0.36% / 0.42%    global route overflow
M7 every 2.376 um, 0.544 um wide                0.41% / 0.51%    global route overflow
M7 every 2.376 um, 0.288 um wide                not estimated    global route overflow
==============================================  ===============  =========================

The global route of the two candidates with denser M6 straps overflowed
over the east column, whose M6 tracks carry the west column's pins to the
logic. Where the markers of the denser M5 straps and the overflow of the
denser M7 straps lay was not read. On the chosen grid sign-off's drop analysis alone read
0.72% on VDD_SW and 0.74% on VSS on the trial build, all eight macros
within 0.01 mV of each other, so the rest of the drop lies in each macro's
own joins from M7 down to its M4 stripes. The estimate read 0.59% and
0.60% there, so on this grid it errs low by about a fifth, where on UR25
it erred high.

UR26 is the partition built by make from 16365d8. It routed with no
marker, and the ECO found nothing to do: setup +5.2 ps at SS, hold
+12.3 ps at FF, 11,364 cells, 18.3% SLVT.

12. Rectangle in the 62% outline (UR27 to UR31)
-----------------------------------------------

The top's core shrinks to the outline that 62% starting utilization gives,
146.88 um high, and the control region needs about 770 um2 above the
partition, so the partition can be at most 120.96 um high. Its cells and
macros (1,807 um2 synthesized) would fill 24.192 by 120.96 um to 62%, and
120.96 um is the least height on the grid that holds three VDD_SW bump
pads of 16 um at the 50 um pitch. The trials below were routed from the
frozen RTL on the build folder of the experiment, each with the flow of
the day. A macro column's step and the pin range's length stayed as in
UR26.

=====  ===============  ==================================  ===================================
Run    Rectangle (um)   Change                              Result
=====  ===============  ==================================  ===================================
UR27   24.192 x 120.96  macros and pins 8.64 um lower       global route overflow between the
                                                            east column and the pins, 978 nets
                                                            over 1,033 tracks
UR28   25.92 x 120.96   the same                            2,657 markers after routing, 485
                                                            after the ECO
UR29   25.92 x 120.96   macros and pins 10.8 um lower, the  global route overflow, up to 147%
                        same offset from the M6 straps      over the east column
UR30   27.648 x 120.96  macros and pins 8.64 um lower       432 markers, all on M4 at the sixth
                                                            M5 strap pair, 0.35 um from the pins
UR31   27.648 x 120.96  M5 straps moved 0.24 um east        3,290 markers over the east column
UR32   27.648 x 120.96  five M5 strap pairs, the sixth      no marker after routing, setup
                        left out                            +13.2 ps at SS, hold +11.1 ps at FF
=====  ===============  ==================================  ===================================

The partition's routing is set by its 1,035 pins on the east edge and the
736 pins of its payload macros rather than by its cells, which UR26 placed
in the upper five sixths of a 129.6 um height. A rectangle 1.728 um wider
than UR26's gives the strip between the east macro column and the pins the
tracks that the lost height took, and the partition keeps about the same
area (3,344 um2 against 3,359 um2). The sixth M5 strap pair would stand
0.35 um from the pins, and its vias' M4 pads broke the end-of-line rules
against every pin beside it (UR30), so the M5 straps stop at five and the
rails east of x = 22.2 um reach their strap from one side over at most
5.4 um. UR32 is the floorplan kept. UR33 is the same layout built from the
frozen RTL of 36ee4bd, whose partition netlist is unchanged, with the same
figures (``runs/runs.csv``).

13. Fifth M5 strap pair by the east edge (UR34, UR35)
-----------------------------------------------------

On UR33 sign-off's drop was worst at the port buffers by the east edge
(``input767`` and ``input766``, y = 81.8 um), above the register files.
Their rails ran 5.5 um east of the fifth M5 strap pair at 21.9 um. In the
voltage map of run rob_upper_11 the VDD_SW rails read 2.0 mV at that pair
and 5.58 mV at the edge, where the register files read 5.07 mV. The
project's estimate did not show it, because it draws a cell's current at
the nearest via node of its rail, so a cell beyond the last strap loads
that strap with no rail resistance in between.

Two grids were routed from the partition's unchanged netlist, on eight
threads. UR34 kept the five pairs and added one at 25.8 um, 1.3 um short
of the pins. Global routing put 37.6% of the die above what detailed
routing can fill (32.5% on UR33), repair added 312 cells, and detailed
routing stopped at 24,850 markers, most of them between the new pair and
the pins (798 in the window from 25.9 to 27.4 um, y = 81 to 86 um). The
ECO left 652. UR35 moves the fifth pair to 24.6 um instead, so the grid
keeps its strap count and the rails east of it reach a strap within 3 um.
The gap between the fourth and fifth pairs grows from 5.4 to 8.1 um.
UR35 routed with no marker, and its ECO found nothing to do. A second
build of 448ee33 in an empty folder gave the same DEF, netlist and GDS,
byte for byte.

The table compares UR33 (run rob_upper_11) with UR35, judged by
``signoff run signoff/rob_upper.toml --only ir`` and ``--only
slack,electrical,drc,routing``. The estimate is ``scripts/drop_limit.py``
with the partition's arguments from ``make check-ir-estimate``. Both
layouts were estimated at the cell power of rob_upper_11 (3.98 mW), since
the drop run of UR35 records no power figure.

=========================================  ========================  ========================
Figure                                     UR33                      UR35
=========================================  ========================  ========================
fifth M5 strap pair (VDD_SW strap, um)     21.9                      24.6
drop VDD_SW, command's count               0.80%, 5.58 mV,           0.72%, 5.07 mV,
                                           ``input767``              ``g_macro[3]``
drop VSS, command's count                  0.92%, 6.41 mV,           0.75%, 5.22 mV,
                                           ``input766``              ``g_macro[3]``
worst cell east of the fifth pair (mV)     5.58 / 6.41               3.52 / 3.22
worst cell from the fourth to fifth (mV)   2.26 / 2.08               2.79 / 2.63
estimate VDD_SW, specification's power      0.13% at (21.9, 100.7)    0.12% at (24.6, 100.2)
estimate VSS, specification's power         0.13% at (22.1, 101.0)    0.13% at (24.8, 100.4)
die above detailed routing's room          32.5%                     33.6%
router markers, first pass / after route   5,687 / 0                 5,581 / 0
setup WNS at SS, flow after ECO (ps)       +13.2                     +9.7
hold WNS, flow after ECO (ps)              +11.1                     +11.6
setup slack at SS, sign-off (ps)           +21.0                     +32.5
hold slack, sign-off (ps)                  +11.3                     +11.4
sign-off routing, DRC                      0, 0                      0, 0
cells, cell area (um2)                     11,116, 1,329.4           11,110, 1,325.9
=========================================  ========================  ========================

The drop lines of the two runs:

.. code-block:: text

   UR33  fail drop/VDD_SW: 0.797 % (at most 0.5), 5.58 mV at input767 (27.135, 81.81)
   UR33  fail drop/VSS: 0.91629 % (at most 0.5), 6.41 mV at input766 (27.081, 82.08)
   UR35  fail drop/VDD_SW: 0.72414 % (at most 0.5), 5.07 mV at g_macro[3].u_payload.u_macro (3.04, 111.684)
   UR35  fail drop/VSS: 0.74629 % (at most 0.5), 5.22 mV at g_macro[3].u_payload.u_macro (3.04, 110.916)

The worst point is back on the register files, as on UR26 (0.72% and
0.74%), and the port buffers by the edge now read about two thirds of the
register files' drop. The wider gap costs the cells between the fourth and
fifth pairs about half a millivolt. Sign-off's setup slack rose, while the flow's own
figure fell by 3.5 ps, both on a new placement. The DRC deck found no
violation. Its stock markers rose from 34,427 in 12 rules to 35,343 in 13,
the new rule being GATE.S.1 with 11 markers at (16.29, 63.6), which
sign-off counts among the rules that stock blocks break and does not
judge.

The estimate still reads the worst point at the last strap, so it cannot
see the rails past it. A copy of ``scripts/ir_estimate.py`` that adds a
node at each end of every rail, not committed, read 0.27% and 0.25% at
the east edge on UR33 and 0.16% and 0.16% there on UR35, at the same
power. The committed estimate's 0.13% therefore understates UR33's edge
by half.

14. Not checked
---------------

The GDS was not put through DRC or LVS in these runs. Sign-off's DRC and
LVS pass on UR33 (rob_upper_11). Timing rests on the layout
tool's extraction, and the register files' timing is the kit's typical
view, so their figures are estimates. The drop figures at the
specification's power come from the project's estimate, not from sign-off.
At sign-off's power the estimate read 1.96% / 1.55% where sign-off read
1.41% / 1.25% (UR8), but 0.74% / 0.69% where sign-off read 0.87% / 0.76%
(UR9), and 0.59% / 0.60% where sign-off read 0.72% / 0.74% (UR26), so
it is a guide rather than a bound. The slow view of UR6 gave the
clock pin a tree path of 110 to 133 ps at the sharpest clock slew, which
the top's tree balanced against.
