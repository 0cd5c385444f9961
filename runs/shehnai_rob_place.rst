.. ===========================================================================
.. shehnai_rob_place.rst   First placements of the top level
.. ===========================================================================

shehnai_rob placement, runs S1 to S22
=====================================

The top was synthesized with the partition as a black box and placed on
the L-shaped floorplan with the partition's placed views as a macro, at
LQ_DEPTH 36. The RTL of each run is named in the run table. S2 to S5 and S8
to S10 used the working tree while the units' timing fixes were under way
(copies kept under ``build/flow/src``), since the committed units did not
then elaborate with the committed top; S6, S7 and S11 to S13 used committed
RTL alone. Timing is at the slow corner with the full-window SDC of the
project (port budgets from the mean clock arrival, 25 ps setup uncertainty,
5% derates), on placement parasitics with ideal clocks, after timing-driven
placement and setup repair. The picture is not of a run below but of the
placement under the final top SR39 (36ee4bd, ``LQ_DEPTH`` 51, control
region at the south-west corner), drawn by the flow's picture stage from
its placed DEF.

.. image:: shehnai_rob_place.png
   :width: 100%

1. Floorplan from the trial synthesis
-------------------------------------

At LQ_DEPTH 36 synthesis gives 82,000 cells and 14,140 um2 with the sixteen
top macros, and the partition's block adds 3,360 um2. At 62% of the core
that needs about 28,000 um2, so the L became 18 steps of the floorplan grid
high: a core of 248.832 by 155.52 um (29,024 um2 with the notch taken out)
inside a die of 255.744 by 159.84 um, 1.6:1. The partition became 25.92 by
129.6 um, where its cells and macros fill 62.0% of its core, and the ROB and
LSQ boundary west of the notch moved to 60.48 um, so that both regions fill
alike.

2. Fences closed the core (S1)
------------------------------

The first run fenced the control, ROB and LSQ units into their regions and
stopped in global placement:

.. code-block:: text

   [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type:
   cells of no region, buffers of ports and clock trees among them, need rows outside.
   [ERROR GPL-0303] Region top-level has no free row area for its instances.

Synthesis keeps unit names only on registers, and the regions covered the
whole core, so the unnamed logic between the registers had no rows. Only
the clamps stay fenced now, in a strip at the partition's pins; the other
regions are held by the places of macros and pins and measured after
placement.

3. Macros facing away from their logic (S2)
-------------------------------------------

The macros stood in mirrored pairs facing a shared channel. After placement
the floorplan check found six whose connected cells had settled on the side
away from their pins, the payload macros of slots 2, 4 and 6 among them:

.. code-block:: text

   u_commit.g_macro\[4\].u_payload.u_macro (FN): pins face (+3.0, +0.0),
     its 244 cells lie towards (-28.0, -12.2)

The commit logic that reads the payload gathers west, next to the
partition's pins and the clamps, so a pin side facing east lengthens every
read. A step after the first global placement now mirrors each register
file in place where the cells on its nets lie on its back side, followed by
an incremental placement (S3): five macros turned, and the rule passes.

4. Clock inverters as repeaters (S3)
------------------------------------

The scan rule failed on one chain whose last flop reached its scan output
through a CKINVDCx16 that repair had taken as a repeater, which the check
does not follow. Clock inverters and buffers are now kept out of synthesis
and data repair (S4), and every rule of the floorplan check passes.

5. Results
----------

The table lists the placed figures of each run.

=========================  ===========  ===========  ===========
Figure                     S2           S3           S4
=========================  ===========  ===========  ===========
Synthesized cells          81,664       81,987       81,995
Placed cells (no taps)     87,790       97,116       96,550
Setup WNS (ps)             -233.5       -198.3       -210.6
Setup TNS (ns)             -63.2        -54.7        -48.1
Hold WNS, ideal (ps)       +16.2        +19.0        +18.6
Rows used                  57.9%        63.2%        63.0%
Core used, with macros     not run      68.5%        68.3%
SLVT cells                 9.2%         8.8%         7.7%
Global route overflow      0            0            0
Floorplan check            2 rules      1 rule       passes
                           fail         fails
=========================  ===========  ===========  ===========

S2 used the working tree of a few minutes earlier, so its cell count
differs. The regions of S4 fill alike: control 65.8%, ROB 64.1%, LSQ 63.9%
of their rows, the clamp strip 10.2%. Global routing leaves no overflow; its
tightest spot, next to a store-data macro's pins, is at 123% of what
detailed routing can fill, with 6.9% of the die above 100%.

6. Failing paths
----------------

The timing goal of this round (WNS no worse than -42 ps) is missed by far.
753 ends fail; grouped by unit, the worst of each are:

============================  ===========  =====
Unit                          Worst (ps)   Ends
============================  ===========  =====
u_store_queue                 -210.6       281
u_load_queue                  -167.2       282
AXI4-Lite ready outputs       -135.2       6
u_status                      -120.4       24
u_fault_log                   -116.1       8
u_dispatch                    -109.0       96
u_commit                      -40.2        21
u_store_data                  -25.1        19
u_upper (inputs)              -21.9        14
============================  ===========  =====

The paths were read one by one. They are logic depth (up to 35 stages
under 60 ps each) with no long wire: the LSQ allocates from the dispatch
ports in the cycle of acceptance and rechecks every entry's parity every
cycle, dispatch computes slot ranks after choosing its rows, the exception
location register reduces fourteen set ports and compares in one cycle, the
fault log's age test is a ripple of full adders, and the AXI outputs are
timed from the raw reset through a merged test-mode select. Repair stopped
with room left (8,900 um2 free) because no cell change gained more. Each is
reported with its path and a proposed RTL change to the unit's owner; the
commit loop across the partition is not among them.

7. Synthesis at high effort (S5)
--------------------------------

The worst paths are deep logic that synthesis had built for an estimate of
the layout it could not keep. Synthesis at high effort, which builds the
design once more and keeps the better netlist, was placed on the same RTL
and floorplan:

=========================  ===========  ===========
Figure                     S4           S5
=========================  ===========  ===========
Synthesized cells          81,995       80,392
Placed cells (no taps)     96,550       94,640
Setup WNS (ps)             -210.6       -169.6
Setup TNS (ns)             -48.1        -36.0
Failing ends, LSQ          563          436
Rows used                  63.0%        62.8%
SLVT cells                 7.7%         7.8%
=========================  ===========  ===========

Every unit but the status and AXI paths gained, and the floorplan check
still passes. High effort is now the default, for two more minutes of
synthesis.

8. Committed RTL, and store-data macros moved east (S6, S7)
------------------------------------------------------------

S6 placed the committed RTL of cb14f37 alone (the LSQ's first timing
changes included, high-effort synthesis): 79,840 cells synthesized, 94,997
placed, WNS -250.6 ps, TNS -60.7 ns. The layout tool's breakdown by register
showed two more things. The paths from the dispatch pins into the LSQ's
allocation pay 150 to 250 ps for the 110 to 175 um from the north edge to
the LSQ, on top of their logic; this went to the LSQ's owner with the
proposal to take the ports into registers that have nothing else on their
D side. And the six store-data macros, spread over 110 um of the south edge,
took their read addresses from one forwarding register per load pipe 60 to
137 um away, with 7 ends failing by up to 36.5 ps.

S7 tried the macros packed into 82 um at the east end of the south edge,
under the store queue's entries. Everything got worse on the same netlist:

==============================  ===========  ===========
Figure                          S6           S7
==============================  ===========  ===========
Setup WNS (ps)                  -250.6       -303.8
Setup TNS (ns)                  -60.7        -81.8
Store-data ends failing         7            16
Worst store-data end (ps)       -36.5        -95.1
==============================  ===========  ===========

The forwarded data then had further to go to the load pipes' pins, and the
load queue's allocation paths, which share the south-west with them, lost
as much again. Each figure is one draw of the placer, which alone moves
such figures by some percent, but the store-data ends, the aim of the move,
got worse by 59 ps. The spread row stays.

9. Clamps merged by repair (S8)
-------------------------------

Reading the commit loop's path through the partition showed no clamp on
it: the clamp on head_valid[7] had become an AO32 with the commit logic
behind it. Timing repair rebuilds cones of logic, and it had merged 16 of
the 400 clamps on the partition's outputs, in S2 to S7 alike, which breaks
the isolation of VDD_SW. The clamp cells and the wires from the
partition's pins to them are now kept out of repair in every stage. S8,
placed from the working tree of 13:37 (the LSQ's timing edits in progress),
keeps all 406 clamps as single AND2 cells:

.. code-block:: text

    192.3  328.0 v u_upper/head_valid[7] (rob_upper)
     33.8  361.8 v u_iso.g_clamp[7].u_and/Y (AND2x2_ASAP7_75t_R)
     ...
                   -5.3   slack (VIOLATED)    u_commit.exc_offset_q[7]/D

The commit loop through the partition is thus within 6 ps of its period.
S8 misses by 146.1 ps (TNS -21.6 ns, 97,744 placed cells), its worst ends
all in the LSQ's offer list and free count, and the floorplan check passes
every rule.

10. LSQ, dispatch and control fixes (S9)
----------------------------------------

The units' owners changed the RTL on the reports of S2 to S8: the LSQ takes
the dispatch group into registers and does its bookkeeping a cycle later,
from registered entry checks; the fault log classifies a cycle after its age
test; the AXI4-Lite outputs come from ctl_clk registers. S9 places the
working tree of 13:54 (81,845 cells synthesized, 94,097 placed):

=========================  ===========  ===========
Figure                     S6           S9
=========================  ===========  ===========
Setup WNS (ps)             -250.6       -64.2
Setup TNS (ns)             -60.7        -1.8
Failing registers          101          36
Rows used                  62.5%        62.9%
Core used, with macros     not run      68.3%
SLVT cells                 7.4%         11.4%
=========================  ===========  ===========

These are S9's figures. What is left is the LSQ's offer list and
free count (room_q, scan_q, list_q and free_count_q of both queues, -64 to
-7 ps), 600 to 750 ps of logic with no wire of note, and a few ends within
15 ps: the offered SQ index at its north pin (-13.3 ps, 119 um from its
register), a store-data read address, the status register. The floorplan
check passes every rule.

The remaining ends are logic that repair cannot shorten. S10 placed S9's
netlist again with the layout tool at high effort, which rebuilds logic
during placement and repair: WNS -63.3 ps and TNS -1.74 ns, against -64.2
and -1.82, for no change of the worst paths' logic (739 against 740 ps on
room_q). The setting was not kept; the offer list's loop went to the LSQ's
owner with a proposal to keep each block's ranks in registers.

11. Committed RTL within the target (S11)
-----------------------------------------

With the LSQ's offer list reworked and the top following its ports, the
committed RTL of 8d2df29 elaborates again and places within the target of
5% of the period at both levels: the top at WNS -10.8 ps and TNS -57.9 ps
over 11 registers, all in the load and store queues' offer list, the
partition (U7, the same netlist as U6) at +25.6 ps.

=========================  ===========  ===========
Figure                     S9           S11
=========================  ===========  ===========
RTL                        working      8d2df29
                           tree         
Synthesized cells          81,845       81,835
Placed cells (no taps)     94,097       93,654
Setup WNS (ps)             -64.2        -10.8
Setup TNS (ns)             -1.82        -0.06
Failing registers          36           11
Hold WNS, ideal (ps)       +18.4        +17.5
Rows used                  62.9%        62.9%
Core used, with macros     68.3%        68.3%
SLVT cells                 11.4%        10.8%
Global route overflow      0            0
=========================  ===========  ===========

These are S11's figures. The commit loop through the partition
(head row select, partition, clamp, retire logic) keeps 47.2 ps; all 406
clamps are single AND2 cells; the regions fill 63.3% (LSQ), 65.0% (ROB)
and 65.7% (control) of their rows; global routing's tightest spot is at
122% of what detailed routing can fill, under the dispatch and commit
pins, with 6.7% of the die above 100%. The floorplan check passes every
rule. Both levels together place 103,620 cells at LQ_DEPTH 36.

12. The offer list on the edge (S12, S13)
-----------------------------------------

The next commits shortened the store queue's forwarding compare and age
select (915cb9e) and did not touch the offer lists. Placed again, the top
missed by 75.6 ps (S12, TNS -5.3 ns), all of it in the same loop as in S11:

.. code-block:: text

   end register           logic (ps)   S11      S12
   u_load_queue.room_q    694 / 751    -10.8    -75.6
   u_load_queue.scan_q    694 / 741     -7.9    -71.4
   u_store_queue.room_q   651 / 753     -6.5    -66.2

The loop's own RTL was the same in both; synthesis and placement of the
rest of the design moved its 700 ps of logic by 60 ps. A loop that long
meets or misses by chance, so its fix belongs in the RTL (reported to the
LSQ's owner with a proposal to keep each block's ranks in registers).

S13 tried a synthesis-only margin instead: a set_max_delay of 750 ps on the
offer registers, read by synthesis alone. The store queue's loop came in
(-66.2 to -19.4 ps) and TNS fell to -1.36 ns, but the load queue's did not
(728 to 745 ps of logic, WNS -67.3 ps), and synthesis then took the whole
clock as out of reach. The margin was not kept.

13. Offer lists refilled a block a cycle (S14)
----------------------------------------------

The LSQ's offer lists now refill from one block of eight a cycle
(a0788e1). The top places at WNS -44.0 ps and TNS -80.4 ps over five
registers, 2 ps short of the target:

.. code-block:: text

   slack  end register              logic  buffers  wire
   -44.0  u_load_queue.room_q        685      43     29
   -23.0  u_store_queue.room_q       691      24     19
    -3.5  u_load_queue.list_q[12]    660      35     30
    -3.2  u_commit.bank_ok_q         342       0    169   (from the partition's clock pin)
    -0.5  u_load_queue.list_q[10]    671       0     42

The refill itself now meets; the room bits that follow it are what is left,
and went to the LSQ's owner. All 406 clamps stand, the regions fill 63.3%
(LSQ), 64.4% (ROB) and 63.9% (control) of their rows, global routing leaves
no overflow, and the floorplan check passes every rule.

14. Depth set to 36, and ports into the LSQ's counts again (S15, S16)
----------------------------------------------------------------------

A placement of the LSQ's next edits while they were in progress (S15, the
working tree of 15:03) reached -15.2 ps and TNS -59.8 ps over two
registers. As committed together with the depth of 36 (4ecd955, S16, the
RTL default now, so the flow ran without overriding it), the top misses by
143.7 ps and 6.1 ns over 18 registers, the worst of them now fed from the
south pins as well as from the north:

.. code-block:: text

   slack   end register                 from                   logic  buffers  wire  distance
   -143.7  u_store_queue.free_q         st_drain_ready[0] (in)   392     71      41   153 um
    -67.1  u_store_queue.room_q         disp_is_store[0] (in)    350     69      81   149 um
    -63.5  u_load_queue.room_q          disp_uop_valid[1] (in)   305     99      87   131 um

The store queue's free count takes the drain handshake from the south edge
and the room bit the dispatch group from the north edge, 150 um apart, in
the cycle they arrive. Both went back to the LSQ's owner with the proposal
to take each port into a register of its own at its edge. The partition's
netlist is unchanged (U7). The floorplan check passes every rule. With the
partition's pins moved clear of its straps (U8), the same top placed at
-129.0 ps and -5.6 ns (S17).

15. Room from registers (S19)
-----------------------------

With the LSQ's room bits taken from registers (b9e55e3) the top places at
WNS -80.4 ps and TNS -0.53 ns over four registers (S19; S18 had placed
the work in progress at -94.9 ps). One port path is left, the store drain's handshake from the south edge into the store
queue's free count:

.. code-block:: text

   slack  end register                    from                 logic  buffers  wire  distance
   -80.4  u_store_queue.free_q            st_drain_ready[0]     365     49      28    73 um
   -18.9  u_load_queue.free_q             list_count_q[0]       721      0      35    10 um
   -16.0  u_load_queue.lsq_fault_rob_idx  u_commit.cmt_valid_q  540     81     126    21 um
    -3.0  u_store_queue.st_drain_addr     st_drain_ready[0]     212    116      41   111 um

It went to the LSQ's owner. The floorplan check passes every rule, with
63.1% of the rows used.

16. Drained entries counted from the port transfers (S20)
---------------------------------------------------------

With the store queue counting drained entries from the port transfers
(6b6e179) and the top no longer driving its unused dispatch inputs
(6f4c7d6), every end meets at placement: the top at WNS +13.7 ps and TNS
0 (S20), the partition at +38.2 ps (U9, its netlist unchanged since U8).

=========================  ===========  ===========  ===========
Figure                     S11          S19          S20
=========================  ===========  ===========  ===========
RTL                        8d2df29      b9e55e3      6f4c7d6
Synthesized cells          81,835       82,878       82,606
Placed cells (no taps)     93,654       93,451       93,105
Setup WNS (ps)             -10.8        -80.4        +13.7
Setup TNS (ps)             -57.9        -528.4       0
Hold WNS, ideal (ps)       +17.5        +20.9        +18.8
Rows used                  62.9%        63.1%        63.0%
Core used, with macros     68.3%        not run      68.3%
SLVT cells                 10.8%        8.0%         8.8%
Global route overflow      0            0            0
=========================  ===========  ===========  ===========

The commit loop through the partition keeps 51.6 ps; all 406 clamps are
single AND2 cells; the regions fill 63.4% (LSQ), 65.0% (ROB) and 65.0%
(control) of their rows; global routing's tightest spot is at 122% of what
detailed routing can fill, with 7.2% of the die above 100%. The floorplan
check passes every rule at both levels. Both levels place 103,072 cells
together at the RTL's depth of 36.

17. Floorplan for routing (S21, S22)
------------------------------------

The routed trials of the evening traced the router's markers to the
floorplan (route record, sections 4, 5 and 8), and S21, the placement of
the routed runs SR22 and SR23, takes every fix. S22, that of the final run
SR24, adds a box of 3.9 by 3.2 um free of cells at the partition's
north-east corner. Macro orientations are fixed in
the floorplan, and the placement's turns after its first global placement
(section 3) are gone, since they had left the store-data row irregular.
Store pipe 0's three store-data files face east and store pipe 1's three
face west, each with a channel of its own and a shared one of 25.1 um
between the trios, 5.94 um above the core's south edge. No 128x64 file is
mirrored, and mirrored files stand so that no M5 track lies inside a pin.
Every pin segment ends 2.16 um or more short of a die corner, and pins on
the notch's edges stand 0.1 um inside the die. Setup repair keeps the
buffers that sign-off wants on every port. The partition's pins end 4.32 um
short of its north-east corner (its placement of 19:13 UTC, U10).

=========================  ===========  ===========  ===========
Figure                     S20          S21          S22
=========================  ===========  ===========  ===========
RTL                        6f4c7d6      5d02b5d      5d02b5d
Synthesized cells          82,606       82,547       82,547
Placed cells (no taps)     93,105       96,023       96,007
Setup WNS (ps)             +13.7        +13.0        -2.2
Setup TNS (ps)             0            0            -2.2
Hold WNS, ideal (ps)       +18.8        +19.0        +19.1
Rows used                  63.0%        63.9%        63.9%
Core used, with macros     68.3%        69.0%        69.0%
SLVT cells                 8.8%         10.7%        9.6%
Floorplan check            pass         pass         pass
=========================  ===========  ===========  ===========

The 2,900 more cells are mostly the port buffers that setup repair had
taken out before. The floorplan check passes every rule at both levels, the
new one that holds pins 2 um from every die corner and clear of the notch
included; on S14's placement that rule fails 96 notch pins and 32 corner
pins.

18. Not checked
---------------

Clocks are ideal, so hold, skew and the clock tree's latency are not judged,
and nothing is routed. The partition's views carry no clock latency. The
SLVT share is counted on the placed cells only.
