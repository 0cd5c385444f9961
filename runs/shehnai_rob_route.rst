.. ===========================================================================
.. shehnai_rob_route.rst   Clock tree and routing of the top level
.. ===========================================================================

shehnai_rob clock tree and routing, runs SR1 to SR12
=====================================================

The top was taken from its placements of the day (the run table of
placement names their RTL) through the clock tree and global routing, with
the routed partition's views in place of its placed ones. The partition's
slow view gives its clock pin a tree path of 110 to 133 ps, which the tree
builder counts as the insertion delay of that sink. Timing is at the slow
corner (SS) for setup and at SS and the fast corner (FF) for hold, in one
session with a scene for each corner. The placement under the top changed
between most runs, as its RTL was being closed at the same time, so each
run is compared with the placement that it started from. The placed
figures here are read with the routed partition's views and a scene for
each corner, and differ from the placement table's (S14: -87.6 ps here,
-44.0 ps there); the difference was not traced. The picture is of SR9.

.. image:: shehnai_rob_route.png
   :width: 100%

1. Setup repair with scan enable free (SR1, SR2, SR8)
----------------------------------------------------

After the tree, setup and hold were first repaired with scan enable and
test mode free, as placement does for buffering, so that hold would also be
repaired on the shift paths. In SR1 setup repair then worked on the scan
enable pins of 14,000 flops as well, and ended far worse than it began:

.. code-block:: text

   [INFO RSZ-0094] Found 1310 endpoints with setup violations.
       final |  718 | 10056 | 1143 | 0 | 17 | +0.2% | -201.714 | -277239.8 | 3583 | axi_bvalid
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

The functional way is kept, since setup is signed off in that mode. Note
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

3. Results
----------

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

===========  =========  =========  ==============  =====================
Clock, SS    Mean (ps)  Skew (ps)  Port registers  Partition's registers
===========  =========  =========  ==============  =====================
core_clk     300.8      19.7       10.5 ps at most +5.2 ps from the mean
ctl_clk      158.6      3.5        2.1 ps at most
===========  =========  =========  ==============  =====================

At FF the core clock's skew is 24.3 ps, port registers lie within 13.7 ps
and the partition's registers 2.3 ps after the mean.

The router's report lists 733 of the 794 markers, in four places, reported
to the floorplan's owner: 322 at the M4 pins of the fault-log register file
that stands mirrored (FN) at x = 104.058 um, whose unmirrored twin has none;
89 in the channels between store-data register files; 102 at the
partition's north-east corner, where its last east-edge pins meet the clamp
fence ("more nets than tracks"); and 67 at writeback pins placed against
the notch's edges, where the router counts 192 markers that no wire mends.
153 lie elsewhere. SR6 left 941. Routing SR9 again with wires allowed off
the tracks (``-spread_off_track``, SR11) left the same 794 markers and the
same timing.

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

4. Not checked
--------------

Detailed routing of the top does not close: 794 markers stay, so the top's
DEF and GDS are a routed trial, not a clean layout, and they come from a
placement older than the one that make now holds. No sign-off run belongs
to these records (the partition's drop, as sign-off read it on its routed
layout, stands in the pending list), and neither GDS went through DRC or
LVS. The register files' timing is the kit's typical view, so paths through
them are estimates. Setup still misses by 37.5 ps at SS on the load and
store queues; the top's RTL is being closed on it.
