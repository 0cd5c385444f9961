.. ===========================================================================
.. freeze.rst   RTL freeze of Shehnai-ROB
.. ===========================================================================

RTL freeze
==========

The RTL, constraints and power intent are frozen at commit 5d02b5d. The
folders ``rtl/``, ``constraints/`` and ``upf/`` and the design descriptions
``design.json`` and ``designs/rob_upper.json`` are unchanged from there on,
and the final layouts of both levels are built from them. A later change
needs a failing check, a report or a review finding as its cause.

1. Last changes before the freeze
---------------------------------

Each change below came from a report, a review finding or a failing test.
The bench passed at both levels after each of them.

=======  ====================================================  ==============================================
Commit   Change                                                Cause
=======  ====================================================  ==============================================
ae02bf5  Clamp enable gets two cycles through the clamps in    Placed path of -53.5 ps from ``iso_open``
         the full-window constraints, with an assertion that   through the clamps into commit, which had no
         commit and BIST take no clamp output at the first     exception (review finding D-1)
         edge after the enable changes
26eb03f  Commit holds retirement while an LQ or SQ entry       An entry fault seen one to three cycles before
         fault is on its way to the ROB status                 retirement was lost (review finding D-2)
5d02b5d  ``rob_upper`` drops its unread ``test_mode`` input    Sign-off's structure check of the partition
         and the case analysis on it                           (unread input)
=======  ====================================================  ==============================================

2. Verification at the freeze
-----------------------------

The table gives the results on the frozen RTL. The bench, mutant and
coverage runs are recorded in ``runs/bench.rst``, the gate-level runs in
``tb/gate/README.rst``.

=================================  ===============================================  ===========================
Item                               Result                                           Run
=================================  ===============================================  ===========================
Bench, both levels                 every run passes                                 sign-off bench item
Line coverage                      99.2% top (2,014 of 2,030), 96.8% partition      sign-off coverage item
Branch coverage                    98.7% top (772 of 782), 96.2% partition          sign-off coverage item
Mutants, top                       both bars passed, 3 survivors                    sign-off mutants item
Mutants, partition                 96.7% of the wide draw, 75% of the control       sign-off mutants item
                                   draw, 6 survivors
Sustained commit rate              4.8 a cycle against 8.0 (listed miss)            workload run
=================================  ===============================================  ===========================

The ten unreached lines and branches of the top and every surviving mutant
are listed with their reasons in ``runs/bench.rst``. The sustained rate is
the one functional target that the frozen RTL misses; it is listed in
``signoff/pending``.

3. Outline at 62% starting utilization
--------------------------------------

The outline that 62% starting utilization gives is computed by
``make check-outline`` (``scripts/outline.py``) from the synthesized
netlists of the frozen RTL and the kit's macro outlines. The measured area
is given below in um2.

===========  =========  ========  =========
Level        Cells      Macros    Total
===========  =========  ========  =========
shehnai_rob  11,706.9   2,783.4   14,490.3
rob_upper    989.5      817.2     1,806.6
Both         12,696.3   3,600.6   16,296.9
===========  =========  ========  =========

At 62% this area needs a core of 26,285 um2. With the bounding box 1.6
times as wide as it is high, the northeast quarter notched and every edge on
the 1.728 by 8.64 um grid, the outline is as follows.

========================  ==============================================
Item                      Size
========================  ==============================================
Bounding box (die)        240.192 x 151.200 um (1.589:1)
Core box                  233.280 x 146.880 um
Notch (core coordinates)  east of x = 117.504 um and north of y = 77.760 um
Core area                 26,261.7 um2 (62.1% starting utilization)
========================  ==============================================

The layout keeps the larger core of 29,024 um2 (248.832 x 155.520 um), set
before the freeze, which the same area fills to 56.2% at the start. Scan
flops, port and repair buffers and the clock trees raise this to 67.4% of
the rows at routing (SR24), so the smaller outline would have started
routing near 75%. The outline above is the one that the starting rule
gives and can join the limits. The layout was shrunk to it later: both
levels route in the 62% outline from SR31 and UR32 on, and at the
re-freeze in the outline of section 4 (SR39, UR33).

4. Re-freeze at LQ_DEPTH 51
---------------------------

The frozen RTL missed the sustained rate (the goal item of sign-off run
shehnai_rob_5, 4.8 against 8.0) and asserted its resets asynchronously
(second review, case R2-6). The RTL, constraints and design descriptions
were changed for these causes and are frozen again at commit 36ee4bd. The
changes are listed below.

=======  ====================================================  ==============================================
Commit   Change                                                Cause
=======  ====================================================  ==============================================
569cb57  Each reset pin enters its synchronizer as data, and   Review case R2-6: a reset asserted near an
         masks its own domain's handshakes until the           edge tore a request between the domains
         synchronized reset takes over
5bc2dc5  The control reset pin is bounded at the ctl_clk       Routed path of -13.9 ps from ``ctl_rst_n`` to
         period                                                ``axi_wready`` (SR32)
bda7eb3  The core reset pin's path to ``pwr_sw_ack`` is        Flat timing of SR34 in scan shift, -3,008 ps
         timed in the functional modes only
b5738d2  The clamp enable assertion rests while                Sign-off's gate simulations of the partition
         ``core_rst_n`` is low                                 (run rob_upper_9)
d306cb5  The drain reads a store in its commit cycle and       Workload counters: every stall was the SQ
         wraps after the last SQ entry; the free counters      short of free entries (runs/lq_depth.rst)
         reload exactly and stop at zero; ``LQ_DEPTH`` 51
6079ec5  The drain holds its second candidate in a register    Review of the change, RV-2
         and steps over one disabled entry
36ee4bd  The free counters select their next value by the      Routed trial at 51 missed setup by 46.3 ps on
         count freed in the cycle                              the counters' late inputs
=======  ====================================================  ==============================================

The bench models of the register files (``rtl/models/``) also take stuck
bits and the VDD_SW cut from the bench (commits 9d9add3 and dc0b033); they
are simulation models, not part of any netlist.

At the new freeze the synthesized cells and macros measure 18,639 um2
(``make check-outline``): 14,048.8 um2 of cells and 2,783.4 um2 of macros
in the top (99,937 cells) and 1,806.6 um2 in the partition, whose netlist
is unchanged. The outline that 62% gives, in which both levels are now
laid out, is below.

========================  ==============================================
Item                      Size
========================  ==============================================
Bounding box (die)        262.656 x 159.840 um (1.643:1)
Core box                  255.744 x 155.520 um
Notch (core coordinates)  east of x = 127.872 um and north of y = 77.760 um
Core area                 29,830.0 um2 (62.5% starting utilization)
========================  ==============================================

The floorplan check holds the die of the placed top to this outline, as
derived again from the synthesized netlists, so any later change of the
RTL that moves the area moves the outline with it.

5. Re-freeze for the late selects
---------------------------------

Flat timing of SR39 missed by 0.05 ps in the half window at SS on the SQ
free counter and a drain address register, through 12 and 13 gates behind
``st_drain_ready``, because synthesis had folded the RTL's late selects
into the logic before them (route record of the top, section 18). The RTL
is frozen again at commit b03f1f4 with the change below, reviewed as C-5
(design review, Review of C-5).

=======  ====================================================  ==============================================
Commit   Change                                                Cause
=======  ====================================================  ==============================================
b03f1f4  The free counters' next values in both queues and     Flat timing of SR39, -0.05 ps at
         the drain's next address and mask carry the           ``u_store_queue.free_q[4]`` and
         ``keep`` attribute                                    ``st_drain_addr[17]``; the LQ counter at
                                                               -58.7 ps at global route in SR47
=======  ====================================================  ==============================================

No logic changed: the synthesized netlist of b03f1f4 was proved equal to
the RTL of 36ee4bd in both modes of the equivalence job. Synthesis now
gives 96,920 cells in the top, and the cells and macros measure 18,517.7
um2 (``make check-outline``): 13,927.6 um2 of cells and 2,783.4 um2 of
macros in the top and 1,806.6 um2 in the partition. That is 62.1% of the
same core, so the outline of section 4 stands, and the floorplan check
passes on SR50.

6. Mends after the freeze
-------------------------

Three defects were found in the frozen RTL after its layout, and one in the
power intent. The table lists the changes, which keep the outline of
section 4.

=======  ====================================================  ==============================================
Commit   Change                                                Cause
=======  ====================================================  ==============================================
2f9e301  Exception sets checked against the entry's valid      A set 63 rows from the head lost its code,
         bit and row; the just-left row told by commit's       and a set to an entry that is not valid held
         freed-row signal; SQ rollback ahead of a disable      the register; the SQ pointer stayed after the
         change                                                flushed stores (bench run exception_rollback)
c7a8670  UPF isolation signals ``clamp_open`` and              The UPF named ``iso_open``, which the core
         ``scan_clamp_open``, kept through synthesis           reset does not close
=======  ====================================================  ==============================================

Synthesis now gives 101,598 cells in the top, and the cells and macros of
both levels measure 19,110.4 um2 (``make check-outline``), 592.7 um2 more,
mostly the copy of the valid bits of rows 32 to 63 and the nine lookups of
the set check. That is 64.1% of the frozen core. The die stays at the
die-area goal's bound, so the start utilization is listed in
``signoff/pending`` rather than the outline enlarged.
