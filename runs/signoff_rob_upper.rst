.. ===========================================================================
.. signoff_rob_upper.rst   Sign-off runs of the rob_upper partition
.. ===========================================================================

rob_upper sign-off runs
=======================

The partition is judged by ``signoff run signoff/rob_upper.toml`` on its
routed layout (``build/flow/rob_upper/finish``), in the modes
``full_window`` and ``scan_shift`` at SS, TT and FF. Each run writes to its
own folder under ``build/signoff``, and its failing lines are kept in
``runs/signoff/``.

1. Run rob_upper_1
------------------

The first full run judged the layout of run UR7 (placement U8, finished at
15:48 UTC) against commit 08d3aa3. The working tree then also held
uncommitted edits of ``rtl/shehnai_rob.sv`` and the bench, which the
partition's bench runs read; its own RTL and constraints were those of the
commit. The run took 26 minutes on four threads, and its verdict is FAIL.
Later runs judge a clean export of one commit.

1.1 Results
~~~~~~~~~~~

The table gives each check's result and its main figure.

=============  =======  =====================================================
Check          Result   Figure
=============  =======  =====================================================
lock           pass     2 locked files equal
design         pass     14 of 14 items
bench          pass     10 runs, through the top's bench as dut.u_upper
coverage       pass     lines 96.8%, branches 96.2%
mutants        fail     all 73.3% (22 of 30), control 70% (14 of 20)
gatesim        fail     0 of 20 runs pass
size           pass     7,960 cells, at most 18,000
equiv, rtl     pass     800 registers and 400 outputs proved
structure      fail     ``test_mode`` is an unread input
crossings      pass     no crossing inside the partition
placement      pass     utilization 65.0%, farthest cell 12.4 um from a tap
grid, macros   pass
routing        fail     0 markers; the pending row for routing covered nothing
power          pass     63.95 mW, of which 60.46 mW in the register files
ir             open     VDD_SW 3.79%, VSS 3.82%, at most 0.5%
drc, lvs       pass     no marker beyond 27,171 of rules that stock blocks break
slack          pass     setup +36.8 ps at SS, hold +12.2 ps at FF
clocks         pass     skew 9.4 ps, clock slew 28.2 ps, port skew 5.4 ps
electrical     open     3 ports with no buffer
sdc            pass
constrained    pass
exceptions     pass
record         error    no row for the partition in ``runs/signoff.csv``
=============  =======  =====================================================

1.2 Causes
~~~~~~~~~~

Every gate-level run fails in its first sampled cycle, on the synthesized
and on the final netlist and from every start state:

.. code-block:: text

   BENCH FAIL [workload] cycle 1: disp_ready high during core reset

The bench counts the cycle in which the reset pin fell as already seen, so
its first reset check reads the outputs at the first rising edge, before
any edge has reset the synchronously reset flops. The RTL run passes only
because the simulator starts its flops at zero. The trace of the same run
shows ``disp_ready`` low from cycle 2 on. The fix belongs to the bench.

The eight surviving mutants of the wide draw lie in the exception set of
rows 32 to 63 and in the flush clear of their valid bits. No bench run
raises an exception on an upper entry or flushes while upper entries are
valid.

``test_mode`` is a port of the partition that nothing reads, because the
partition has no clock gate. It is either removed or given a written reason
under ``[[allow]]``.

The ports ``head_row_hot[6]``, ``[7]`` and ``[9]`` drive logic with no
buffer. The placed layout already shows it, since setup repair removes the
input buffers of these near-critical ports and rebuffers their fanout.

The drop is worst inside register file ``g_macro[7]``, whose current leaves
through its M4 supply stripes. Each 32x46 register file is counted at
7.56 mW, the kit Liberty's 6.56 mW of mostly clock-pin energy plus the
1.0 mW that the limits add. With 1.0 mW a macro the project's own estimate
reads 0.70% on VDD_SW, so the grid over the register files misses its
0.5% either way.

The routing row of ``signoff/pending`` was removed, since the router's
checker found no marker, and the other misses were entered there with
their figures.

1.3 Not checked
~~~~~~~~~~~~~~~

The register files have typical timing views only, so every path through
them is an estimate, and their drawn layout is a black box in DRC and LVS.
DRC ran on 36 of the die's 39 windows. Only the scan shift mode's chain
timing was judged, not a shift simulation through the chains.

2. Run rob_upper_2
------------------

The second full run judged the rebuilt partition (built by make from
3520109 and finished at 19:33 UTC) against a clean export of 6b7282e, whose
RTL and constraints are those frozen at 5d02b5d. The rebuild removed the
partition's ``test_mode`` input, kept a buffer on every port, cut the
supply straps back to the die and gave every register file M5 straps of
its own. The run took 24 minutes on four threads and wrote the partition's
row of ``runs/signoff.csv`` (``--record``).

2.1 Results
~~~~~~~~~~~

The table compares the checks that moved between the two runs.

======================  ======================  ======================
Check                   rob_upper_1             rob_upper_2
======================  ======================  ======================
gatesim                 0 of 20 runs pass       20 of 20 runs pass
mutants (all, control)  73.3%, 70%              96.7%, 75%
structure               ``test_mode`` unread    clean
electrical              3 ports unbuffered      clean
setup at SS (ps)        +36.8                   -1.6
hold at FF (ps)         +12.2                   +11.5
drop VDD_SW, VSS        3.79%, 3.82%            1.41%, 1.26%
power (mW)              63.95                   64.05
placed cells            11,202                  11,746
record                  no row                  written
======================  ======================  ======================

The four rows of ``signoff/pending`` that no longer failed (gate
simulation, mutants, the unread input and the port buffers) were
removed, which leaves the run OPEN on the misses below.

2.2 Causes
~~~~~~~~~~

One endpoint misses setup at SS by 1.6 ps:

.. code-block:: text

   fail setup/full_window/SS: -0.001573 ns (at least 0), bist_active to
        g_macro[4].u_payload.u_macro/wdata_in[24]; 1 of 2064 endpoints miss

The path runs from the ``bist_active`` port through the BIST data mux into a
register file's write data, and ends in four hold buffers of about 190 ps.
Hold repair put them there for the scan shift mode at FF, where the port's
minimum input delay of zero meets the register file's late clock.

The drop now lies at the west register file column. The command counts
each register file at the kit Liberty's 6.56 mW, charged on every edge of
both clock pins whatever the access, and adds the 1.0 mW of the limits
file to it. No setting replaces the Liberty figure, so the two drop rows
of ``signoff/pending`` start with ``tool:``. The project's estimate
(``scripts/ir_estimate.py``, fed at the pins, with the cells at the run's
3.58 mW) stands in for them. The table gives its figures on the same
layout beside the command's.

=========================================  ==========  ==========
Register files counted at                  VDD_SW      VSS
=========================================  ==========  ==========
7.56 mW, sign-off                          1.41%       1.26%
7.56 mW, estimate                          1.96%       1.55%
1.0 mW (the specification), estimate       0.26%       0.21%
=========================================  ==========  ==========

The estimate reads higher than the command at the same load, and at the
specification's load it meets the partition's 0.5%.

2.3 Not checked
~~~~~~~~~~~~~~~

The notes of the first run apply. DRC ran on 36 of 39 windows. The
remaining wide-draw survivor (the flush clear of the upper valid bits) and
five control survivors in the BIST read logic stay within the bars and
were not traced here.

3. Run rob_upper_3
------------------

The third full run judged the final partition (run UR22, built by make
from dbabcea and finished at 20:24 UTC) against a clean export of 78bdaa9,
with the RTL and constraints frozen at 5d02b5d. It took 18 minutes on four
threads and renewed the partition's row of ``runs/signoff.csv``.

Every check passed but the drop, which stays a ``tool:`` row, and the slack
row of ``signoff/pending``, under which nothing failed any more. That row
was removed, so the partition now stands OPEN on the drop alone. The table
gives the figures that moved from the second run.

======================  ======================  ======================
Figure                  rob_upper_2             rob_upper_3
======================  ======================  ======================
setup at SS (ps)        -1.6                    +21.6
hold at FF (ps)         +11.5                   +12.7
drop VDD_SW, VSS        1.41%, 1.26%            1.40%, 1.26%
estimate at 1.0 mW      0.26%, 0.21%            0.26%, 0.21%
power (mW)              64.05                   63.95
======================  ======================  ======================

The estimate is ``make check-ir-estimate`` (``scripts/drop_limit.py`` with
the cells at the run's 3.49 mW and each register file at 1.0 mW), which
passes the partition's 0.5% on the same layout. Its worst point is on the
M4 stripes of the west register file column.

What the first run left unchecked still applies. In addition, no run
judged the partition with its own bench, since it is tested where it stands
by the top's bench.

4. Run rob_upper_4
------------------

The fourth full run judged the partition as a clean clone of 4649d23
builds it (run UR23, finished at 01:33 UTC on 2026-12-22), with the RTL
frozen at 5d02b5d. The sign-off command was at version 1.6d, as before.
The clone's lock was compared with the locked files. The run took 17
minutes on four threads, and its verdict is OPEN on the drop alone.

UR23 differs from UR22 only in its ECO. The ECO now routes again the nets
of the cells that its repair resized, and routes nothing when no net
changed. On UR23 it resized two cells and routed their four nets again.

======================  ======================  ======================
Figure                  rob_upper_3             rob_upper_4
======================  ======================  ======================
layout                  UR22                    UR23
setup at SS (ps)        +21.6                   +22.7
hold at FF (ps)         +12.7                   +12.7
drop VDD_SW, VSS        1.40%, 1.26%            1.40%, 1.26%
power (mW)              63.95                   63.95
router markers          0                       0
DRC violations          0                       0
======================  ======================  ======================

Every other check passed, drc, gatesim and mutants among them. The two
drop rows stay ``tool:`` rows, since the command still counts each register
file at the kit Liberty's figure plus the specification's. The record
check compared the run's figures with the partition's row of
``runs/signoff.csv`` and found all within 2%. The failing lines are in
``runs/signoff/rob_upper_4.txt``.

5. Run rob_upper_5
------------------

The fifth full run judged the partition as the working tree of 601ecd8
builds it on a new machine (run UR24, finished at 14:12 UTC on
2026-12-22), with the RTL frozen at 5d02b5d and the sign-off command at
version 1.6d. It ran with ``--record`` on three threads, beside the top's
run, from 16:11 UTC for about 13 minutes, and its verdict is OPEN on the
drop alone, as in rob_upper_4.

======================  ======================  ======================
Figure                  rob_upper_4             rob_upper_5
======================  ======================  ======================
layout                  UR23                    UR24
setup at SS (ps)        +22.7                   +22.7
hold at FF (ps)         +12.7                   +12.7
drop VDD_SW, VSS        1.40%, 1.26%            1.40%, 1.26%
power (mW)              63.95                   63.95
router markers          0                       0
DRC violations          0                       0
======================  ======================  ======================

The drop rows were tried again, as ``tool:`` rows are, and the command
counts the register files as before, so they stay. Every other check
passed, drc, gatesim and mutants among them. The mutants check printed
six survivors, among them ``'rst || flush' stuck at 0`` in ``valid_q`` of
``rtl/rob_upper.sv`` and five in the BIST read range of
``rtl/ram_rob_payload.sv``; the bars were met, and no better test for
them was written in this run. The run wrote its figures to the
partition's row of ``runs/signoff.csv``; only the setup slack changed
there (0.021597 to 0.02265 ns, the figure of rob_upper_4). The failing
lines are in ``runs/signoff/rob_upper_5.txt``.

6. Run rob_upper_6
------------------

The sixth full run judged the partition as make builds it from 360e844
on a new machine (run UR25, whose stages up to the ECO were built at
20:07 UTC on 2026-12-22 and kept by a second ``make flow-routed
flow-handoff`` after the ECO's time bound changed), with the RTL frozen at
5d02b5d and the sign-off command at version 1.6d. It ran with
``--record`` on three threads from 20:41 UTC, beside the top's run
shehnai_rob_4, for 13 minutes, and its verdict is OPEN on the drop alone,
as in rob_upper_5.

======================  ======================  ======================
Figure                  rob_upper_5             rob_upper_6
======================  ======================  ======================
layout                  UR24                    UR25
setup at SS (ps)        +22.7                   +22.7
hold at FF (ps)         +12.7                   +12.7
drop VDD_SW, VSS        1.40%, 1.26%            1.40%, 1.26%
power (mW)              63.95                   63.95
router markers          0                       0
DRC violations          0                       0
======================  ======================  ======================

The drop rows were tried again under the same command version, and the
command still counts each register file at the kit Liberty's figure plus
the specification's, so both stay ``tool:`` rows. Every other check
passed. The mutants check printed the same six survivors as rob_upper_5;
the reason that no port shows any of them is given in ``runs/bench.rst``,
section 3, and no new test was written for them. The run's figures equal
the partition's row of ``runs/signoff.csv``, which is unchanged. The
failing lines and survivors are in ``runs/signoff/rob_upper_6.txt``.

7. Run rob_upper_7
------------------

The seventh full run judged UR26, the partition with the new grid over its
register files (``runs/rob_upper_route.rst``, section 11), as make builds
it from 16365d8, with the RTL frozen at 5d02b5d and the sign-off command
at version 1.6d. It ran with ``--record`` on three threads from 01:33 UTC
on 2026-12-23, beside the top's build, and ended SIGNOFF OPEN after
12 minutes, on the drop alone.

The table compares it with rob_upper_6.

======================  ======================  ======================
Figure                  rob_upper_6             rob_upper_7
======================  ======================  ======================
layout                  UR25                    UR26
setup at SS (ps)        +22.7                   +28.2
hold at FF (ps)         +12.7                   +12.4
drop VDD_SW, VSS        1.40%, 1.26%            0.72%, 0.74%
estimate at 1.0 mW      0.26%, 0.21%            0.11%, 0.10%
power (mW)              63.95                   64.00
router markers          0                       0
DRC violations          0                       0
======================  ======================  ======================

The drop fell by about half on both rails and now lies evenly on all
eight register files (5.06 mV on VDD_SW and 5.21 mV on VSS at the worst,
within 0.01 mV of each other), still with each register file counted at
the kit Liberty's 6.56 mW plus the specification's 1.0 mW, so both rows
stay ``tool:`` rows. The estimate row is ``make check-ir-estimate`` at
the specification's power. Every other check passed, DRC and routing
among them. The mutants check printed the same six survivors as before.
The run renewed the partition's row of ``runs/signoff.csv``. The failing
lines and survivors are in ``runs/signoff/rob_upper_7.txt``.

8. Run rob_upper_8
------------------

The partition's finish stage ran again after rob_upper_7, when the flow's
settings changed, and wrote a GDS with new time stamps from the same DEF.
The top's sign-off finds the partition's run by the digest of its GDS, so
it no longer found rob_upper_7 and counted the partition at 0 mW. The GDS
is now written without time stamps (8223c77), and two writes of UR26 gave
the same file. The eighth full run judged that file, on four threads from
02:58 UTC on 2026-12-23, and printed the same failing items, survivors and
figures as rob_upper_7, under the pending rows as now written: SIGNOFF OPEN on the drop alone, 0.72% on VDD_SW
and 0.74% on VSS. It is the run that the top's run reads. Its lines are in
``runs/signoff/rob_upper_8.txt``.

9. Run rob_upper_9
------------------

The partition was laid out again in the 62% outline (UR33, 27.648 by
120.96 um, with five M5 strap pairs) and judged on three threads from
08:43 UTC with the synchronous reset RTL. It failed gatesim in all 20 runs:
sign-off starts every register at one, and the RTL's assertion
``clamp_enable_settles`` caught the power sequencer moving the clamp enable
at the first edge, before the synchronizer had asserted the reset, which
now takes two edges. The assertion rests while ``core_rst_n`` is low
(b5738d2); gatesim alone then passed 20 of 20. The other items were as in
run 10. Its lines are in ``runs/signoff/rob_upper_9.txt``.

10. Run rob_upper_10
--------------------

The tenth full run judged the same layout with the RTL frozen again at
36ee4bd (``LQ_DEPTH`` 51, whose change leaves the partition's netlist as it
was), on three threads from 09:22 UTC: SIGNOFF OPEN on the drop alone, 26
checks passed. The table compares it with run 8.

=====================================  ================  ================
Figure                                 rob_upper_8       rob_upper_10
=====================================  ================  ================
layout                                 UR26              UR33
die (um2)                              3,359.2           3,344.3
setup slack at SS (ps)                 +28.2             +21.0
hold slack (ps)                        +12.4             +11.3
drop, VDD_SW / VSS (command's count)   0.72% / 0.74%     0.80% / 0.92%
drop at the specification's power      0.11% / 0.10%     0.13% / 0.13%
(make check-ir-estimate)
lines / branches covered               96.8% / 96.2%     100% / 100%
mutants, all / control                 96.7% / 75%       96.7% / 90%
=====================================  ================  ================

The worst point of the drop moved from a register file to a port buffer by
the east edge (5.58 mV at ``input767``), where the rails now reach the last
M5 strap pair over up to 5.4 um. The mbist run's stuck bits catch mutants
94, 104 and 109; 25, 106 and 108 survive, for the reasons of
``runs/bench.rst``, section 3. Its lines are in
``runs/signoff/rob_upper_10.txt``, and it is the run that the top's run
reads.

11. Run rob_upper_11
--------------------

The eleventh full run judged the same layout (UR33, whose GDS the build of
SR39 left unchanged) with the bench of 2a2bb08, which adds the store-beside
and room-walk checks and the seven-entry case of the disable run, on three
threads from 13:30 UTC. It ends SIGNOFF OPEN on the drop alone, with 26
checks passed and every figure as in run 10: setup +21.0 ps at SS, hold
+11.3 ps, the drop 0.80% and 0.92% by the command's count of the register
files (the two ``tool:`` rows, tried again here), lines and branches 100%,
mutants 96.7% and 90% with survivors 25, 106 and 108. Its lines are in
``runs/signoff/rob_upper_11.txt``, and it is the run that the top's run
reads.

12. Run rob_upper_12
--------------------

The twelfth full run is the partition's part of the release run, ``make
signoff`` from a clean checkout of 9d8d5e4 with an empty build folder, on
the layout UR35 (the fifth M5 strap pair moved to 24.6 um, route record of
the partition, section 13). It ends SIGNOFF OPEN on the drop alone, with 26
checks passed: setup +32.5 ps at SS, hold +11.4 ps at FF, lines and
branches 100%, mutants 96.7% and 90% with survivors 25, 106 and 108 as
before. The drop reads 0.72% on VDD_SW and 0.75% on VSS by the command's
count of the register files (the two ``tool:`` rows), and its worst point
has moved from the port buffers by the east edge to the register file
``g_macro[3]`` at the west edge. The run wrote its figures to
``runs/signoff.csv``. Its lines are in ``runs/signoff/rob_upper_12.txt``,
and it is the run that the top's run of the same release reads.

13. Run rob_upper_13
--------------------

The partition's sign-off in the same ``make signoff`` as shehnai_rob_9
(build of d0f14b8). Its RTL and layout (UR35) are those of rob_upper_12,
and every figure repeats: OPEN on the two drop rows alone (0.72% and 0.75%,
``tool:``), 26 passed, setup +32.5 ps, hold +11.4 ps, mutants 96.7% and
90% (survivors 25, 106 and 108). The run took 18 min.

14. Run rob_upper_14
--------------------

The partition's sign-off at commit 6c64afd, run in place as ``make
signoff`` runs it (sign-off at ``-j 4``), beside the top's run
shehnai_rob_10 and the own checks. The flow's stages of both levels were
kept by their content keys from the build of d0f14b8, so the layout is
UR35, as in rob_upper_13, and every figure repeats: OPEN on the two drop
rows alone (0.72% and 0.75%, ``tool:``, tried again), 26 passed, setup
+32.5 ps, hold +11.4 ps, gatesim 20 of 20, mutants 96.7% and 90%
(survivors 25, 106 and 108). The run took 1,360 s. Its lines are in
``runs/signoff/rob_upper_14.txt``.
