.. ===========================================================================
.. rob_upper_place.rst   First placements of the rob_upper partition
.. ===========================================================================

rob_upper placement, runs U1 to U10
===================================

The partition was synthesized alone from the RTL of commit 9c440b8 (7,245
cells, 2,112 flops, 32 clock gates, 1,864 um2 with its eight payload macros)
and placed on the floorplan of the plan: payload macros in two columns at the
west edge facing east, every pin on the east edge between y = 43.2 and
112.32 um, scan flops swapped after the floorplan and stitched into six chains
after global placement. Timing is at the slow corner with the partition's
full-window constraints (230 ps in, 355 ps out, 25 ps uncertainty, 5% derates),
on placement parasitics with ideal clocks.

1. Cause
--------

At the planned width of 27.648 um (U1), timing met but the rows were 78% full
and the core, macros included, 74% against the floorplan check's bound of
70%. Placement had grown the cell area by 29% over synthesis:

================================  ==========  ==========
Cells                             Synthesis   Placed
================================  ==========  ==========
Flops (DFFHQN, then SDFH)         616 um2     770 um2
Buffers (ports, repair)           0           112 um2
Taps and end caps                 0           42 um2
Tie cells (macro write masks)     0           16 um2
All cells                         1,204 um2   1,549 um2
================================  ==========  ==========

The scan twin alone costs a quarter more area per flop, and the partition is
mostly flops.

2. Fix
------

The partition was widened by two steps of the floorplan grid to 31.104 um
(U2), which keeps every edge on the grid and moves the top's regions east by
3.456 um. The top's core is unchanged.

3. Results
----------

The table compares both runs.

=========================  ==========  ==========
Figure                     U1          U2
=========================  ==========  ==========
Die (um)                   27.648 x    31.104 x
                           112.32      112.32
Placed cells (no taps)     9,197       9,230
Setup WNS / TNS (ps)       +28.4 / 0   +20.1 / 0
Hold WNS, ideal (ps)       +20.8       +20.4
Rows used                  77.9%       65.3%
Core used, with macros     74%         67.8%
SLVT cells                 6.0%        6.2%
Global route overflow      not read    0
=========================  ==========  ==========

The worst path of U2 is the commit loop's crossing, from the head row select
to the row status, 203 ps from pin to pin against its 223 ps:

.. code-block:: text

   230.0  230.0 v input external delay
     2.0  232.0 v head_row_hot[4] (in)
    ...
    29.0  433.0 v output1278/Y (BUFx6f_ASAP7_75t_SL)
                        453.3   data required time
                         20.1   slack (MET)

Global routing of U2 leaves no overflow; its tightest spot, at the pins' end
of the east edge, is at 117% of what detailed routing can fill, with 7% of
the die above 100%. The floorplan check passes every rule on U2 (with its
settings reader patched to take multi-line settings, a fault of that script
reported to its owner).

4. Reshaped with the top (U3)
-----------------------------

The group PCs of rows 32 to 63 then moved to the always-on top (8,192
synthesized cells, 784 flops, no clock gates), and the top's floorplan grew
to 18 grid steps, so the partition became 25.92 by 129.6 um. Its cells and
macros fill 62.0% of that core, a wider one would fall under the floorplan
check's 59%, and the pins run on the east edge from y = 60.48 to 129.6 um.
U3 keeps 35.4 ps of setup slack, and the floorplan check passes every rule.

Global routing leaves no overflow, but the partition is crowded: the
router's report puts 45% of the die above what detailed routing can fill,
up to 145% near (20.5, 68.4) um.

The tightest spot lies between the east macro column and the pins, where the
736 payload pins cross 10 um of logic to the macros.

5. Macros level with the pins (U4)
----------------------------------

The payload pins lay from y = 60.48 um up, and the macros below y = 76.74
um, so most payload wires ran down and across through the logic. With both
macro columns moved up to stand level with the pins (y = 53.46 to 128.58
um), and the status logic in the rows below, the same netlist places as
follows.

=================================  ==========  ==========
Figure                             U3          U4
=================================  ==========  ==========
Die share above routing capacity   45.2%       22.6%
Tightest spot                      145%        121%
Global route usage                 46.7%       39.5%
Setup WNS (ps)                     +35.4       +26.9
Placed cells                       10,226      10,301
=================================  ==========  ==========

The commit loop's crossing lost 8.5 ps and still meets; the crowding halved.
The floorplan check passes every rule.

From the committed RTL of cb14f37 with high-effort synthesis (U5, 7,890
cells synthesized, 9,972 placed) the partition keeps 11.7 ps of setup
slack, and 14.2% of it lies above routing capacity.

The partition netlist of the working tree of 13:54 (U6), which is also that
of the committed 8d2df29 (U7), has 7,975 synthesized cells and 800 flops.
It places to 9,966 cells with +25.6 ps of setup slack, fills 61.6% of its
core with its macros, and leaves 21.9% of its area above routing capacity
(tightest spot 121%, at the lower end of the pin segment); the floorplan
check passes every rule. Its typical and fast views were written from U7
as well.

6. Pins clear of the straps (U8)
--------------------------------

The partition's first detailed route found M6 spacing faults between the
grid's straps, which run out to the east edge, and signal pins on the
next track: a wire wider than 0.033 um asks 0.072 um of its neighbours,
and the pin slots had kept only 0.06 um from a strap's edge to their
centre. They now keep 0.12 um. Of 1,177 slots 1,165 remain for the 1,036
pins; the partition places at +38.2 ps with 9,967 cells, and 27.2% of it
lies above routing capacity (21.9% in U7, a different draw of the same
netlist). The floorplan check passes every rule. At the top's RTL of
6f4c7d6 the partition's netlist is the same, and it places alike (U9).

7. Buffered ports, shorter pin range and halo (U10)
---------------------------------------------------

Three changes came together for the final layout of the frozen RTL of
5d02b5d, which drops the partition's unread ``test_mode`` input (1,035
pins). Setup repair now keeps the buffer that placement puts on every port,
which it had been taking out of near-critical inputs such as
``head_row_hot[9]``. The pin range ends 4.32 um short of the north-east
corner (y = 60.48 to 125.28 um), so every pin moved and the pins stand about
6% closer. The macro halo in x is 0.756 um instead of 1.08 um, so that the
rows beside the register files reach the nearest M5 strap of each rail
(the partition's routing record, section 5). Placement repair aims at +20 ps,
since the commit loop's crossing lost up to 8 ps to routing once both of
its ports kept their buffers.

The table compares the placements, timed as in section 3.

=================================  ==========  ==========
Figure                             U9          U10
=================================  ==========  ==========
Setup WNS / TNS (ps)               +38.2 / 0   +12.6 / 0
Hold WNS, ideal (ps)               +19.6       +22.2
Placed cells (no taps)             9,967       10,005
Rows used, with taps               55.9%       54.3%
SLVT cells                         9.0%        14.3%
Ports meeting logic directly       5           0
=================================  ==========  ==========

The rows grew with the shorter halo, so fewer of them are used, while the
floorplan check counts 61.7% of the core with the macros. It passes every
rule on U10, the pins' distance from the die's corners included.

8. Not checked
--------------

Clocks are ideal: no clock tree, no hold repair, no routing. The partition's
timing views used by the top come from this placement and so carry no clock
latency.
