.. ===========================================================================
.. rob_upper_route.rst   Clock tree and routing of the rob_upper partition
.. ===========================================================================

rob_upper clock tree and routing, runs UR1 to UR7
=================================================

The partition was taken from its placements (runs.csv U5 for UR1 to UR3, U6
for UR4 and UR5, that of 14:25 UTC from 915cb9e for UR6, and U8 for UR7;
784 scan flops on ``clk``, eight payload register files in two columns at
its west edge) through the clock tree, routing, fill and GDS. The picture
is of UR7.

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

3. Results
----------

The table gives the final run (UR7, placement U8, setup repaired in the
functional mode alone, scan enable and test mode free for buffering and
hold). UR6, on the placement of 14:25, routed to +8.7 ps of setup and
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
Antenna violations                     n/a            0
Cells (no taps, fillers or macros)     11,124         11,202
Row utilization with taps              60.6%          61.0%
SLVT share                             9.9%           16.9%
=====================================  =============  =============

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

4. Not checked
--------------

No sign-off run belongs to this record (the partition's drop, as sign-off
read it on the routed layout, stands in the pending list), and the GDS was
not put through DRC or LVS here. Timing rests on the layout tool's extraction,
and the register files' timing is the kit's typical view, so their figures
are estimates. The slow view of UR6 gave the clock pin a tree path of 110
to 133 ps at the sharpest clock slew, which the top's tree balanced against.
