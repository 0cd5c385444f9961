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

At 72 the top alone is over its ceiling of 100,000 cells.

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

So no depth meets both the rate and the top's ceiling of 100,000 cells
today: the only depth that reaches eight a cycle synthesizes 20% over it,
and over the 110,000 cells that sign-off fits on one level. At 72 the
placed top would also need a larger floorplan (about 20 grid steps high
for 62%). The depth is set to 36, which keeps the size; the rate at 36 has
not been seen and, by the runs above, will fall short.

5. Not checked
--------------

The sustained run has not been seen at 36 entries here. The LSQ changes
committed after these runs move the counts; the choice does not hinge on
them, since 85,000 lies below every allowed depth.
