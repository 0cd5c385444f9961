.. ===========================================================================
.. signoff_shehnai_rob.rst   Sign-off runs of the top level
.. ===========================================================================

shehnai_rob sign-off runs
=========================

The top is judged by ``signoff run signoff/shehnai_rob.toml`` on its routed
layout (``build/flow/shehnai_rob/finish``) with the partition as a hardened
block, read through its hand-off views and GDS. The modes are
``full_window``, ``half_window`` and ``scan_shift``, each at SS, TT and FF.

1. Run shehnai_rob_1
--------------------

The first full run judged the final routed top (run SR24, built by make
from 32f1b46 and finished at 21:42 UTC) with the final partition UR22,
against a clean export of 43f5532, whose RTL and constraints are those
frozen at 5d02b5d. It ran on four threads from 21:48 UTC. Slack and
electrical were judged inside this run rather than in a run of their own
first, since the layout came too late for both.

1.1 Results
~~~~~~~~~~~

The table gives each check that had ended when this record was written.

=============  =======  =====================================================
Check          Result   Figure
=============  =======  =====================================================
lock           pass     2 locked files equal
design         pass     14 of 14 items
size           pass
structure      fail     4 constant and 4 unread AXI4-Lite bits unlisted
placement      pass
crossings      pass     6 of 6 items, ``core_clk`` and ``ctl_clk`` related
equiv          pass     compared with ``scan_en`` and ``test_mode`` at 0
lvs            pass     the partition traced to its pins
parasitics     pass
corners        pass     14 of 14 items
slack          pass     setup +3.5 ps at SS, hold +2.4 ps at FF, every mode
electrical     fail     ``scan_out[0]`` to ``[5]`` have no buffer
bench          pass     14 of 14 items, ``commit_per_cycle`` 4.8
power          pass     221.6 mW, the partition at its own run's 63.95 mW
coverage       pass     3 of 3 items
grid           pass     9 of 9 items
ir             fail     VDD 8.59%, VSS 6.09%, VDD_SW 4.17%, at most 1.9%
rtl            pass     914 outputs proved, 14,324 of 14,341 next states
=============  =======  =====================================================

1.2 Causes
~~~~~~~~~~

The structure check lists the AXI4-Lite response bits and the two low
address bits:

.. code-block:: text

   fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output":
        axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
        axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]

Both follow from the interface as specified. The slave answers every
access with OKAY, and every register is a whole 32-bit word, so address
bits 1:0 are ignored. They were added to the configuration under
``[[allow]]`` with these reasons, and a run of the structure check alone on
the same layout (``build/signoff/shehnai_rob_structure``) then passed all
7 items.

The six chain outputs of the partition leave the top through their clamps,
which the flow keeps from repair, and nothing buffers them on the way to
the pins:

.. code-block:: text

   fail port_buffers: 6 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more

The two slack rows of ``signoff/pending``, written from the trial top of
15:50 UTC, covered nothing any more and were removed. The port buffer miss
was entered in their place.

The bench's workload run commits 9,641 micro-ops in its 2,000-cycle
steady-state window (4.8 a cycle), so the goal of 8.0 stays missed at
``LQ_DEPTH`` 36, and its pending row now cites this run. The routing row,
written from the trial top's 794 markers, was removed, since the final
layout's own count is zero.

The drop is worst at the payload register file ``u_commit.g_macro[5]``
on the north edge:

.. code-block:: text

   fail drop/VDD: 8.5869 % (at most 1.9), 60.1 mV at u_commit.g_macro[5].u_payload.u_macro (97.702, 148.404)
   fail drop/VSS: 6.0941 % (at most 1.9), 42.7 mV at u_commit.g_macro[5].u_payload.u_macro (97.702, 147.636)
   fail drop/VDD_SW: 4.1706 % (at most 1.9), 29.2 mV at u_upper (20.988, 57.486)

The command counts the 24 register files at the kit Liberty's 6.56 mW
each plus the specification's figure, as at the partition, and the
partition at its own run's 63.95 mW. The drop at the specification's load
was not estimated on this layout, so the three rows stand as ordinary
misses with the command's figures.

1.3 Not checked
~~~~~~~~~~~~~~~

The run had not ended by 22:45 UTC, when this record was written, and was
stopped at 23:00 UTC. The checks macros, routing, drc, gatesim,
mutants, clocks, sdc, constrained, exceptions, levels, goals and record had
given no verdict, so no figure of theirs is claimed here. In particular
the top's router markers as sign-off's own checker counts them and its DRC
were not judged, and ``runs/signoff.csv`` holds no row for the top. The estimate ``ir_estimate_shehnai_rob_VDD`` was not read
again on the final top. The levels check cannot pass in any case while the
partition's own run stands OPEN on its drop.

2. Run shehnai_rob_2
--------------------

The second full run judged the top as a clean clone of 73d61ee builds it
(run SR25, finished at 03:09 UTC on 2026-12-22) around the partition
UR23, with the RTL frozen at 5d02b5d. It ran on four threads from 03:09
UTC, beside the clone's own CI targets, and ended after 173 minutes with
SIGNOFF FAIL.

Since the first run, placement buffers the partition's six scan outputs
after their clamps, ``pwr_sw_req`` has a zero input delay so that the
timer applies its bound, and the ECO and the box at the partition's
corner changed (``runs/shehnai_rob_route.rst``, section 11).

2.1 Results
~~~~~~~~~~~

The table gives each check with its result and main figure.

=============  =======  =====================================================
Check          Result   Figure
=============  =======  =====================================================
lock           pass     2 locked files equal
design         pass     14 of 14 items
size           pass
structure      pass     7 of 7 items, with the AXI4-Lite bits listed
placement      pass     4 of 4 items
crossings      pass     6 of 6 items
grid           pass     9 of 9 items
lvs            fail     one short, ``_035724_`` to ``_035971_``
coverage       pass     3 of 3 items
equiv          pass     compared with ``scan_en`` and ``test_mode`` at 0
power          pass     4 of 4 items
bench          pass     14 of 14 items, ``commit_per_cycle`` 4.8
rtl            pass     7 of 7 items
electrical     pass     19 of 19 items, every port buffered
parasitics     pass     3 of 3 items
slack          pass     72 of 72 items; setup +9.7 ps at SS, hold +6.3 ps
                        at FF, the worst of every mode
corners        pass     14 of 14 items
macros         pass     19 of 19 items
ir             open     VDD 8.59%, VSS 6.10%, VDD_SW 4.17%, at most 1.9%
gatesim        pass     20 of 20 items
routing        fail     the same short, as ``rules/Short/M6`` and ``shorts``
drc            fail     40 M9 shapes wider than 2.0 um (M9.W.5)
mutants        pass     2 of 2 items
clocks, sdc,   error    the timing audit of the half window at SS had not
constrained,            ended after 60 minutes
exceptions
levels         open     the partition's run is OPEN
goals          open     ``commit_per_cycle`` 4.8, at least 8.0
record         error    ``runs/signoff.csv`` has no row for the top
=============  =======  =====================================================

The slack figures are the worst of the run's own path reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

2.2 Causes
~~~~~~~~~~

The one short that the ECO left at the partition's corner is found by the
wire trace of LVS:

.. code-block:: text

   fail shorts: 1 shorts: _035724_ to _035971_

The router's checker in the routing check names the same short on M6 at
(30.56, 142.51) um, north of the partition's corner. The ECO's route had
stopped at its bound of 20 minutes with this one marker, and the flow's
own check lists it (``routed_shehnai_rob_markers``). The three items are
listed in ``signoff/pending``.

DRC fails on the width of the M9 straps, which are 4.4 um wide where the
deck allows 2.0 um:

.. code-block:: text

   fail rule/M9.W.5: 40 of 'Max. width of M9 : 2000nm' at (167.46, 41.62),
        (172.86, 41.62), (54.06, 79.92) and 37 more; stock blocks have none

The width was chosen for the drop, against the 50 um bump pitch. No
earlier run had reached DRC on the top. The grid needs more M9 straps of
at most 2.0 um, which is a new layout from the grid on.

The drop is that of the first run within 0.01 of a point on each rail
(VDD 8.59%, VSS 6.10%, VDD_SW 4.17%), at the same register file and
partition points, since the grid and the count of the register files did
not change.

The drop rows became ``tool:`` rows after the run, as at the partition.
``make check-ir-estimate`` on SR25, with the cells at the run's 30.81 mW,
each register file at the specification's figure and the partition at
11.49 mW, reads VDD 1.54%, VSS 1.37% and VDD_SW 0.25% against 1.9%, and
the partition's UR23 0.26% and 0.21% against 0.5%. These figures hold for
the grid whose M9 straps break the width rule.

Four checks could not run to their end. Their shared timing audit of the
half window at SS was stopped at the command's time-out:

.. code-block:: text

   error run: openroad had not finished after 60 minutes (patience = 3
         triples every time-out); see timing/half_window/SS/audit.log

The configuration now sets ``patience = 6``. The record check wants the
top's row in ``runs/signoff.csv``, which a run with ``--record`` writes;
this run had none.

2.3 Not checked
~~~~~~~~~~~~~~~

The checks clocks, sdc, constrained and exceptions gave no verdict, and
no run with ``patience = 6`` or ``--record`` was made. The levels check
cannot pass while the partition's own run stands OPEN on its drop.

3. Run shehnai_rob_3
--------------------

The third full run judged the top as the working tree of 601ecd8 builds
it on a new machine (run SR26, its ECO finished at 14:30 UTC and its GDS at 15:31 UTC on
2026-12-22) around the partition UR24, with the RTL frozen at 5d02b5d
and the sign-off command at version 1.6d. It ran with ``--record`` and
``patience = 6`` on four threads from 16:12 UTC, beside the partition's
run rob_upper_5, and ended after 104 minutes with SIGNOFF OPEN. Since
shehnai_rob_2, the grid's M9 straps are 2.0 um wide every 6.0 um, and the
ECO's route ended with no marker (``runs/shehnai_rob_route.rst``, section
12); the pending rows of the short and of the M9 width were removed
before the run.

3.1 Results
~~~~~~~~~~~

=============  =======  =====================================================
Check          Result   Figure
=============  =======  =====================================================
lock           pass     2 locked files equal
design         pass     14 of 14 items
size           pass
structure      pass     7 of 7 items
placement      pass     4 of 4 items
crossings      pass     6 of 6 items
grid           pass     9 of 9 items
lvs            pass     7 of 7 items
equiv, rtl     pass     compared with ``scan_en`` and ``test_mode`` at 0;
                        rtl rests 25 of 46,571 compare points on 20,000
                        random cycles (``u_load_queue.free_count_q`` among
                        them)
coverage       pass     3 of 3 items
bench          pass     14 of 14 items, ``commit_per_cycle`` 4.8
macros         pass     19 of 19 items
power          pass     4 of 4 items, 221.4 mW
routing        pass     5 of 5 items
parasitics     pass     3 of 3 items
electrical     pass     19 of 19 items
slack          pass     72 of 72 items; setup +8.5 ps at SS, hold +6.4 ps
                        at FF, the worst of every mode
corners        pass     14 of 14 items
gatesim        pass     20 of 20 items
drc            pass     3 of 3 items, on 84 of the die's 416 windows
mutants        pass     2 of 2 items
clocks         pass     24 of 24 items
sdc            pass     30 of 30 items
constrained    pass     26 of 26 items
exceptions     pass     3 of 3 items
ir             open     see 3.2: the run's own drop items stopped on feed
                        points of the old grid
levels         open     the partition's run rob_upper_5 is OPEN
goals          open     ``commit_per_cycle`` 4.8, at least 8.0
record         n/a      15 figures written to ``runs/signoff.csv``
=============  =======  =====================================================

The timing audit of each mode at SS took about 37 minutes, within the
doubled time-outs.

3.2 The drop
~~~~~~~~~~~~

The feed points under the bumps in ``signoff/shehnai_rob.bumps.toml``
were those of the old grid, and lay between the new M9 straps. The run's
three drop items therefore ended in an error, not a figure:

.. code-block:: text

   error drop/VDD: power.sources: ['M9', 37.856, 4.16] lies on no wire of VDD

The pending list held ``tool:`` rows for these three items, and the
command counted the errors as open under them, so the run's OPEN verdict
on ir rests on items that were not measured. The feed points were
regenerated by ``scripts/bump_sources.py`` on SR26 (7ed49cc), and a run
of power and ir alone (shehnai_rob_ir, from 17:34 UTC, 16 minutes) read:

==========  ==========================  ==========================
Rail        Sign-off (command's count)  ``make check-ir-estimate``
==========  ==========================  ==========================
VDD         8.84% (61.9 mV)             1.53%
VSS         6.04% (42.3 mV)             1.18%
VDD_SW      4.44% (31.1 mV)             0.24%
==========  ==========================  ==========================

The limit is 1.9% on each rail. Sign-off counts each register file at the
kit Liberty's clock-pin energy plus the specification's figure, and the
partition at its own run's 63.95 mW; the estimate counts them at the
specification's power, with the cells at the run's 30.82 mW. The worst
points are at ``u_commit.g_macro[5]`` for VDD and VSS and at ``u_upper``
for VDD_SW, as on SR25. The narrower M9 straps read 0.25 points more at
VDD by the command's count than SR25's 4.4 um straps, and the estimate
reads 1.53% against SR25's 1.54%. The three rows stay
``tool:`` rows with these figures.

3.3 Not checked
~~~~~~~~~~~~~~~

No full run had been made with the regenerated feed points when this
section was written; the drop figures come from the separate run above.
Run shehnai_rob_4 (section 4) is that full run. DRC ran on 84 of the die's 416 windows,
as the command draws them. The failing and open lines of both runs are in
``runs/signoff/shehnai_rob_3.txt``.

4. Run shehnai_rob_4
--------------------

The fourth full run judged the top as make builds it from 360e844 on a
new machine (run SR27, whose ECO finished at 20:37 UTC and its hand-off
views at 20:39 UTC on 2026-12-22) around the partition UR25, with the RTL
frozen at 5d02b5d and the sign-off command at version 1.6d. SR27 is SR26
rebuilt with the ECO route's time bound raised from 20 to 40 minutes; the
ECO converged in 738 s, below both bounds, with the same figures (no
marker, flow setup +9.4 ps, hold +6.6 ps). The run used ``--record`` and
``patience = 6`` on four threads, from 20:42 UTC beside the partition's
run rob_upper_6, and ended after 83 minutes with SIGNOFF OPEN on ir,
levels and goals.

4.1 Results
~~~~~~~~~~~

Every check gave the verdict of shehnai_rob_3, and the ir check now
measured its three items from the regenerated feed points (180 on VDD,
167 on VSS, 45 on VDD_SW):

=============  =======  =====================================================
Check          Result   Figure
=============  =======  =====================================================
ir             open     VDD 8.84% (61.9 mV), VSS 6.04% (42.3 mV), VDD_SW
                        4.44% (31.1 mV), at most 1.9%; the ``tool:`` rows
slack          pass     setup +8.5 ps at SS, hold +6.4 ps at FF, the worst
                        of every mode
power          pass     221.4 mW
drc            pass     3 of 3 items, on 84 of the die's 416 windows
mutants        pass     2 of 2 items, survivors 14, 18 and 30 as before
clocks, sdc,   pass     24, 30, 26 and 3 items; the timing audits at SS
constrained,            took 30 minutes each (full and half window side by
exceptions              side, then the scan shift mode), by their logs' times
levels         open     the partition's run rob_upper_6 is OPEN
goals          open     ``commit_per_cycle`` 4.8, at least 8.0
record         n/a      the figures written to ``runs/signoff.csv`` equal
                        the top's row, which is unchanged
=============  =======  =====================================================

The other 19 checks (lock, design, size, structure, placement, crossings,
grid, lvs, equiv, rtl, coverage, bench, macros, routing, parasitics,
electrical, corners, gatesim) passed, with the item counts of
shehnai_rob_3.

4.2 The drop
~~~~~~~~~~~~

The full run's drop equals that of the separate run shehnai_rob_ir to
the last digit, at the same points (``u_commit.g_macro[5]`` for VDD and
VSS, ``u_upper`` for VDD_SW). The ``tool:`` rows were tried again; the
command counts each register file at the kit Liberty's clock-pin energy
plus the specification's figure as before, so they stay.

On this run's reports and the partition's rob_upper_6, ``make
check-ir-sum`` reads 11.06% VDD, 7.31% VDD_SW and 9.12% VSS at 1.25
times the workload against 3%, and fails. ``make check-ir-estimate``
reads 1.53% VDD, 1.18% VSS and 0.24% VDD_SW at the top and 0.26% VDD_SW
and 0.21% VSS in the partition, and the new ``make check-ir-sum-estimate``
adds those estimates: 1.91% VDD, 0.63% VDD_SW and 1.74% VSS at 1.25
times the workload, against 3%.

4.3 Not checked
~~~~~~~~~~~~~~~

DRC ran on the 84 windows that the command draws by default. Six runs
of drc alone on the same GDS, with ``--seed`` 2 to 7 (three from 22:27
UTC and three from 22:55 UTC, side by side on four threads each, 20 to 23
minutes a run), drew 84 windows each and passed all three items each
time. The windows were told apart by the extents of their shapes on six
layers of each window's GDS: the default draw and seeds 2 to 4 cover 201
distinct windows, and all seven draws 244 of the die's 416. The other 172
windows were not checked. The failing, open and
survivor lines are in ``runs/signoff/shehnai_rob_4.txt``.

5. Run shehnai_rob_5
--------------------

The fifth full run judged SR29, the top built from 2a0fa4b around the
partition UR26, whose register files have M6 straps and a pair of M7
straps of their own (``runs/shehnai_rob_route.rst``, section 14), with the
RTL frozen at 5d02b5d and the sign-off command at version 1.6d. Its GDS
was written again without time stamps at 8223c77 from the same DEF. The
run used ``--record`` and ``patience = 6`` on four threads, from 03:09 UTC
on 2026-12-23, read the partition's run rob_upper_8, and ended after
85 minutes with SIGNOFF OPEN on ir, levels and goals.

An earlier run on SR29 was stopped after its ir check, because the
partition's GDS had been written again with new time stamps, so the
command found no run of the partition and counted it at 0 mW. Its VDD_SW
drop then read 0.00%, and none of its figures are used here.

5.1 Results
~~~~~~~~~~~

The table gives the checks that changed from shehnai_rob_4 or are open.

=============  =======  =====================================================
Check          Result   Figure
=============  =======  =====================================================
ir             open     VDD 8.85% (62.0 mV), VSS 6.05% (42.3 mV), VDD_SW
                        2.49% (17.4 mV), at most 1.9%; the ``tool:`` rows
slack          pass     setup +20.2 ps at SS, hold +8.0 ps at FF, the worst
                        of every mode
power          pass     221.6 mW, with the partition at its run's 64.0 mW
drc            pass     3 of 3 items, on 84 of the die's 416 windows
mutants        pass     2 of 2 items, survivors 14, 18 and 30 as before
levels         open     the partition's run rob_upper_8 is OPEN
goals          open     ``commit_per_cycle`` 4.8, at least 8.0
record         n/a      15 figures written to ``runs/signoff.csv``
=============  =======  =====================================================

The other 22 checks (lock, design, size, structure, placement, crossings,
grid, lvs, equiv, rtl, coverage, bench, macros, routing, parasitics,
electrical, corners, gatesim, clocks, sdc, constrained, exceptions)
passed.

5.2 The drop
~~~~~~~~~~~~

VDD and VSS read as in shehnai_rob_4, at the same register file. VDD_SW
fell from 4.44% to 2.49%, since the top's M8 straps now join five M7
pins of each rail on the partition where they joined three. Each
register file is still counted at the kit Liberty's power plus the
specification's figure, so the three rows stay ``tool:`` rows.

On this run's reports and the partition's rob_upper_8, ``make
check-ir-sum`` reads 11.07% VDD, 4.01% VDD_SW and 8.49% VSS at 1.25
times the workload against 3%, and fails. ``make check-ir-estimate``
reads 1.54% VDD, 1.18% VSS and 0.24% VDD_SW at the top and 0.11% VDD_SW
and 0.10% VSS in the partition, and ``make check-ir-sum-estimate`` reads
1.93% VDD, 0.44% VDD_SW and 1.60% VSS, against 3%.

5.3 Not checked
~~~~~~~~~~~~~~~

DRC ran on the 84 windows that the command draws by default; the draws
of other seeds in section 4.3 were on SR27 and were not repeated on SR29.
The failing, open and survivor lines are in
``runs/signoff/shehnai_rob_5.txt``.

6. Run shehnai_rob_6
--------------------

The sixth full run judged the final top SR36 in the 62% outline, with the
partition UR33, from the RTL frozen again at 36ee4bd (``LQ_DEPTH`` 51), on
four threads from 09:29 UTC: SIGNOFF OPEN on ir and levels, 27 checks
passed, goals among them. The table compares it with run 5.

=====================================  ================  ================
Figure                                 shehnai_rob_5     shehnai_rob_6
=====================================  ================  ================
layout                                 SR29              SR36
synthesized cells                      80,704            99,920
sustained commit rate (goal 8.0)       4.8, open         8.0, passed
setup slack at SS (ps)                 +20.2             +0.7
hold slack (ps)                        +8.0              +6.0
power (mW, command's count)            221.6             230.6
drop VDD / VSS / VDD_SW                8.85 / 6.05 /     5.71 / 8.36 /
(command's count, limit 1.9%)          2.49%             1.02%
lines / branches covered               99.2% / 98.7%     99.3% / 98.9%
mutants, all / control                 90.0% / 100%      90.0% / 95%
=====================================  ================  ================

VDD_SW now meets 1.9% even at the command's count, so its pending row was
taken off. The levels item stays open while the partition's run
rob_upper_10 is OPEN on its drop. The RTL change drew new mutants:
survivors 24, 29 and 30 (all) and 94 (control) had no better test in
this run. The bench record answers them in its section 3.
The run's lines are in ``runs/signoff/shehnai_rob_6.txt``.

7. Run shehnai_rob_7
--------------------

The seventh full run judged SR39, the final top, with the partition UR33
and the bench of 2a2bb08 (the store-beside and room-walk checks and the
seven-entry case of the disable run), on four threads from 14:43 UTC:
SIGNOFF OPEN on ir and levels, 27 checks passed, goals among them. SR39
repeats SR36 through routing, and its ECO ends 0.1 ps better. The table
compares it with run 6.

=====================================  ================  ================
Figure                                 shehnai_rob_6     shehnai_rob_7
=====================================  ================  ================
layout                                 SR36              SR39
synthesized cells                      99,920            99,920
sustained commit rate (goal 8.0)       8.0, passed       8.0, passed
setup slack at SS (ps)                 +0.7              +0.6
hold slack (ps)                        +6.0              +6.0
power (mW, command's count)            230.6             230.6
drop VDD / VSS / VDD_SW                5.71 / 8.36 /     5.71 / 8.36 /
(command's count, limit 1.9%)          1.02%             1.02%
lines / branches covered               99.3% / 98.9%     99.3% / 98.9%
mutants, all / control                 90.0% / 95%       96.7% / 95%
=====================================  ================  ================

The two drop rows were tried again and read as before, since the command
still adds the specification's figure to the kit Liberty's register-file
power. The project's estimate at the specification's power now solves on
VSS too and reads 1.38% on VDD and 1.47% on VSS (make check-ir-estimate),
2.00% summed at 1.25 times the workload. The levels item stays open while
rob_upper_11 is OPEN on its drop. Mutants 24 and 29 are now caught; 30 and
94 survive, as the bench record argues in its section 3. The run's lines
are in ``runs/signoff/shehnai_rob_7.txt``.


8. Run shehnai_rob_8
--------------------

The eighth full run is the top's part of the release run, ``make signoff``
from a clean checkout of 9d8d5e4 with an empty build folder, on the layout
SR50 over the partition UR35, after the partition's run rob_upper_12. It
ends SIGNOFF FAIL on one item, with 26 checks passed, the goals among them
(sustained rate 8.0, die area 41,983 um2 at its bound of 41,983 um2):
setup +15.7 ps and hold +4.2 ps over every mode and corner, lines 99.3% and
branches 98.9%, mutants 96.7% and 95% with survivors 30 and 94 as before.
The drop reads 5.71% on VDD and 8.34% on VSS by the command's count of the
register files (the two ``tool:`` rows) and 1.02% on VDD_SW, which passes.
The levels item is open because the partition's run is OPEN on its drop
rows.

The failing item is the electrical check's port buffers: the input
``disp_valid`` reaches the gate ``_168497_`` beside its port buffer
``rebuffer13682``. Placement left the buffer alone on the port's net, and
the repair after the clock tree hung the gate on the port's side of it.
The ECO of commit c11ed67 (route record of the top, section 20) moves such
loads behind the port's buffer. Its run on SR50, ``--only
electrical,slack,routing``, is in that section. The run wrote its figures
to ``runs/signoff.csv``, and its lines are in
``runs/signoff/shehnai_rob_8.txt``.

9. Run shehnai_rob_9
--------------------

The full sign-off run of the top on SR52: the RTL of 2f9e301, which mends
the exception location register (a set 63 rows from the head, and sets to
entries that are not valid) and the SQ rollback after a flush that meets a
disable change, with the power intent of c7a8670 and the bench run
``exception_rollback``. The partition is UR35, unchanged, whose run is
rob_upper_13. The layout takes the second ECO pass (route record of the
top, section 21). The run was made in place from the build of d0f14b8
with ``make signoff`` on eight threads (sign-off at ``-j 4``) and took 3 h
37 min for the top.

The run ends OPEN on ir and levels alone. Every other check passes: slack
(setup +12.8 ps at SS in the full and half windows, hold +5.6 ps at FF),
electrical (19 of 19, with the port buffers), routing, drc, lvs, goals
(rate 8.0, die area 41,983 um2), bench 16 of 16, coverage, and mutants
(96.7% and 95%, survivors 30 and 94 as in shehnai_rob_8).

.. code-block:: text

   OPEN  ir           1 of 3 items passed, 3094 s
           fail drop/VDD: 5.7069 % (at most 1.9), 39.9 mV at u_commit.g_macro[0].u_payload.u_macro
           fail drop/VSS: 8.3791 % (at most 1.9), 58.7 mV at u_commit.g_macro[7].u_payload.u_macro
   PASS  slack        72 of 72 items passed, 3136 s
   PASS  drc          3 of 3 items passed, 8107 s
   PASS  mutants      2 of 2 items passed, 8598 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN shehnai_rob (not signed off): 27 passed; open: ir, levels

============================  ===============  ===============
Figure                        shehnai_rob_8    shehnai_rob_9
============================  ===============  ===============
Layout                        SR50             SR52
Synthesized cells             96,903           101,581
Placed cells                  119,227          128,767
Setup at SS, every mode       +15.7 ps         +12.8 ps
Hold at FF, every mode        +4.2 ps          +5.6 ps
Electrical                    18 of 19         19 of 19
Drop VDD, VSS (tool: rows)    5.71%, 8.34%     5.71%, 8.38%
Verdict                       FAIL             OPEN
============================  ===============  ===============

The drop rows stay ``tool:`` rows; the command still counts each register
file at the kit Liberty's clock-pin energy plus the specification's figure
and has no key that replaces it.

10. Run shehnai_rob_10
----------------------

The full sign-off run of the top at commit 6c64afd, which restores the
power intent's interface-cell and level-shifter statements and changes
documents alone. The flow's stages were kept by their content keys from
the build of d0f14b8, so the layout is SR52 and the partition UR35, as in
shehnai_rob_9; only the hand-off folder was written again, with the UPF.
The run followed rob_upper_14 as ``make signoff`` runs them (sign-off at
``-j 4``), with the own checks beside it, and took 3 h 16 min (11,753 s).

Every figure repeats shehnai_rob_9. The run ends OPEN on ir (the two
``tool:`` rows, tried again: VDD 5.71%, VSS 8.38%; VDD_SW 1.02% passes) and
levels alone. The other 27 checks pass: slack (setup +12.8 ps at SS in the
full and half windows, hold +5.6 ps at FF), electrical 19 of 19, routing,
drc, lvs, goals (rate 8.0, die area 41,983 um2), bench 16 of 16, gatesim 24
of 24, coverage and mutants (96.7% and 95%, survivors 30 and 94). Its lines
are in ``runs/signoff/shehnai_rob_10.txt``.

The own checks of the same commit, run beside the two sign-off runs, gave:

================================  =========================================================
Check                             Result
================================  =========================================================
``make check-gate``               pass (gate README, Results), 596 s
``make eq``                       every job EQUIVALENT (tools README, section 5.3), 457 s
``make check-selftest``           every planted fault caught, 866 s
``make check-early``              both placed levels PARTIAL with 5 of 5 early checks passed
``make check-floorplan``          partition pass; top OPEN on its start utilization (64.1%,
                                  listed)
``make check-utilization``        partition 62.1%; top OPEN at 77.9% (listed)
``make check-flat-timing``        setup +7.9 and +7.6 ps at SS, hold +4.5 ps at FF
``make check-handoff``            fails at the top's ``disp_`` outputs at FF, 23.4 ps (listed)
``make check-ir-estimate``        top VDD 1.44%, VSS 1.48%, VDD_SW 0.27%; partition 0.12%
                                  and 0.13%
``make check-ir-sum``             fails on sign-off's counts: VDD 7.13%, VSS 11.41% (listed)
``make check-ir-sum-estimate``    pass (VDD 1.80%, VDD_SW 0.49%, VSS 2.01%)
clamps, SLVT, layout, outline     pass
================================  =========================================================

From the first sign-off step to the last IR check the run took 3 h 41 min
(13,238 s) of wall time.
