.. ===========================================================================
.. lq_depth.rst   Cell counts by load-queue depth
.. ===========================================================================

Load-queue depth from trial synthesis
=====================================

The load queue's depth sets the size of the design, and it is chosen within
30 to 96 entries to come nearest 85,000 placed cells at both levels together,
as long as the sustained workload still commits eight micro-ops a cycle,
which needs about 36 entries or more. The counts below come from the RTL of
commit 93934cf with the LSQ and dispatch edits then in progress (kept in
``build/flow/src/wt1301``), synthesized at the slow corner with every
register kept, and from the placements S4 and U3.

1. First synthesis at 72 entries
--------------------------------

The table gives both levels at the default depth.

================================  ============  ==========  ================
Level                             Cells         Registers   Area (um2, with
                                                            macros)
================================  ============  ==========  ================
shehnai_rob, LQ_DEPTH 72          118,479       18,675      19,208
rob_upper                         8,192         784         1,663
Both                              126,671
================================  ============  ==========  ================

At 72 the top alone is over the 100,000 cells that were then read as its
ceiling. The locked limits have since made 100,000 the top's planned size,
which synthesis may exceed by half, so the bound that binds is the 110,000
cells that sign-off fits on one level.

2. Cells by depth
-----------------

The partition does not depend on the depth. Each load-queue entry, with the
two thirds of a store-queue entry that come with it, costs about 1,000
synthesized cells. Only 36 entries were placed; the other placed figures
scale the synthesis by the ratio measured there (1.178 at the top).

==========  =============  ===================  ====================
LQ_DEPTH    Top,           Top, placed          Both levels, placed
            synthesized
==========  =============  ===================  ====================
30          75,873         about 89,400         about 99,600
36          81,995         96,550 (S4)          106,776 (with U3)
48          93,011         about 109,600        about 119,800
72          118,479        about 139,600        about 149,800
==========  =============  ===================  ====================

3. Choice
---------

Every allowed depth lies above 85,000 placed cells, so the nearest one that
keeps the commit rate is the smallest: 36 entries (SQ_DEPTH 24). At 30 the
design would come nearer, but the sustained run cannot reach eight a cycle.
The RTL default stays 72 until the depth is set; the flow takes
``LQ_DEPTH=36`` on make's command line meanwhile.

The committed RTL of 8d2df29, with the LSQ's timing changes, gives at 36
entries 81,835 synthesized and 93,654 placed cells at the top (run S11),
and 103,620 placed at both levels together with the partition's 9,966.

4. Sustained rate against size
-------------------------------

The workload run has since been built at several depths against the RTL
of a0788e1 (recorded in the specification): it reaches eight commits a
cycle only at 72 entries (5.76 at 54, 7.56 at 60, 6.22 at 64, 6.92 at 68,
7.36 at 70). The top's synthesis at those depths, from the RTL of 02f4b3c
with the same settings, is below.

==========  =============  ===================
LQ_DEPTH    Top,           Sustained rate
            synthesized    (commit_per_cycle)
==========  =============  ===================
36          82,207         not run
54          98,720         5.76
60          107,057        7.56
64          109,523        6.22
68          113,327        6.92
72          120,411        8.00
==========  =============  ===================

So no depth met both the rate and what was then read as the top's
ceiling of 100,000 cells: the only depth that reaches eight a cycle synthesizes 20% over it,
and over the 110,000 cells that sign-off fits on one level. At 72 the
placed top would also need a larger floorplan (about 20 grid steps high
for 62%). The depth is set to 36, which keeps the size; the rate at 36 has
not been seen and, by the runs above, will fall short.

5. Not checked
--------------

The sustained run has not been seen at 36 entries here. The LSQ changes
committed after these runs move the counts; the choice does not hinge on
them, since 85,000 lies below every allowed depth.

6. Counters of the sustained run and the depth of 51
----------------------------------------------------

The sustained run now prints stall and residence counters (``STAT`` lines,
from ``tb/workload_stats.svh``) over its 2,000-cycle steady-state window.
They are counted at the ports and from the bench's own records. A stall
cycle is one in which a group is offered and ``disp_ready`` is low, and it
is put down to the SQ or the LQ when the bench sees fewer than eight free
entries there as the registered room does. The residence of an entry runs
from the cycle in which its group is accepted to the first cycle in which
it is offered again. Each run was built with Verilator with only the
default depth changed in a copy, and run with seed 1.

At commit 10b01ab every stall at every depth was an SQ stall. The LQ, the
ROB rows, the flush wait and the offer lists never held dispatch up, and the
workload had no load replay and no ordering flush. A load takes eight
cycles from acceptance to ``ld_done_valid`` and commits three cycles later,
and a store commits with its row. The figures are below.

========  ========  ======  =======  ==========  ==========  ===========
LQ_DEPTH  Rate      Stalls  SQ held  LQ resid.   SQ resid.   To drain
========  ========  ======  =======  ==========  ==========  ===========
36        4.8       794     16.7     17.2        14.9        13.9
54        6.5       362     28.4     20.0        18.3        17.3
60        8.0       0       28.0     18.3        17.0        14.0
64        6.2       444     34.4     25.3        23.2        22.2
68        6.9       268     36.8     24.3        22.5        21.2
72        8.0       0       28.0     22.3        21.0        14.0
========  ========  ======  =======  ==========  ==========  ===========

The time from acceptance to the drain was 14 cycles where the SQ is a whole
number of blocks of eight (24, 40, 48) and up to 22 where it is not. The
drain position walked the padding entries, a cycle each at every lap, and at
two stores a cycle the drain has no cycle to spare. An SQ residence above
15 at 60 and 72 is the lap of the queue, not a delay: the entry is not
reached again sooner.

The changes of d306cb5 and 6079ec5 make the drain wrap after the last
entry, read a store in the cycle in which the SQ sees its commit, and step
over one free disabled entry. The same runs at 6079ec5 give the figures
below.

========  ========  ======  =======  ==========  ==========  ===========
LQ_DEPTH  Rate      Stalls  SQ held  LQ resid.   SQ resid.   To drain
========  ========  ======  =======  ==========  ==========  ===========
36        5.2       710     16.6     16.0        13.9        12.9
48        7.4       141     24.1     15.4        14.0        13.0
50        7.4       140     24.2     16.1        14.5        13.0
51        8.0       0       26.0     15.3        14.0        13.0
54        8.0       0       26.0     16.3        15.0        13.0
60        8.0       0       26.0     18.3        17.0        13.0
64        8.0       0       26.0     19.7        18.0        13.0
72        8.0       0       26.0     22.3        21.0        13.0
========  ========  ======  =======  ==========  ==========  ===========

At 51 the log of the run reads as below.

.. code-block:: text

   FIGURE commit_per_cycle 8.0
   STAT groups_accepted 2000
   STAT stall_cycles 0
   STAT sq_residence_mean 14.00
   STAT sq_accept_to_commit 11.00
   STAT sq_accept_to_drain 13.00

The SQ residence of 14 cycles needs 2 x 13 + 8 = 34 entries, which
``LQ_DEPTH`` 51 gives, and 50 (33 entries) accepts 13 groups in 14 cycles,
7.43 a cycle. The depth is set to 51, the smallest that reads 8.0, and the
RTL's default is 51.

The top was synthesized once at 51 at 6079ec5, with the flow's synthesis
script and settings on two threads (about a minute). It counts 96,708 cells
and 16,384 registers, within the 110,000 that sign-off fits on one level.
Its pre-layout estimate puts the worst path into a store-data macro's read
address at -114.6 ps, now from commit's ``cmt_valid`` register, against
-60.8 ps on the same endpoints before the drain read moved. The worst path
of the top reads -245.5 ps before layout. Earlier synthesis runs of nearly
the same RTL gave -51.6 to -134.1 ps on that path, so the estimate is rough,
and a placed top must settle it.

Sign-off's own bench check of the top was run on 6079ec5, with the
default depth of 51 and three cores, and the goal's row was taken off the
pending list.

.. code-block:: text

   signoff run signoff/shehnai_rob.toml --only lock,design,bench -j 3
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        14 of 14 items passed, 77 s
   figures: bench_commit_per_cycle=8

Three faults were found and fixed on the way, by running every bench test
over seeds 1 to 30: the free counters wrapped below zero after a reload, the
drain lost a lap against the allocation point while the SQ was empty, and a
flush could drop a test's directed group. All ten runs pass over seeds 1 to
20 at 51 at 6079ec5. The mutant, coverage and gate runs and the partition's
bench check were not repeated.

7. Timing of the free counters at 51
------------------------------------

The routed trial SR35 at 51 (d306cb5) missed setup by 46.3 ps at SS on the
free counters of both queues, whose count of entries freed in a cycle comes
late: from the drain ports' ready inputs (415 ps of input budget) in the SQ,
and from commit's registered retire mask through a count of 51 entries in
the LQ. At 36ee4bd each counter forms its next value for every count that
one cycle can free (0 to 2 in the SQ, 0 to 8 in the LQ) and selects it by
the count, which leaves the function as it was and adds about 3,200 cells
(99,937 synthesized). Sign-off's bench then read 8.0 again (16 of 16 runs,
run bench-rtlfix), and the final top SR36 met setup in the flow (0.0 ps)
and in sign-off's slack item.
