..
   ===========================================================================
   design_review.rst   Review findings against the Shehnai-ROB plan
   ===========================================================================

================================
Shehnai-ROB design review
================================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed before design work from the requirements and the plan
alone. Each finding is a concrete case worked through the plan that failed.
The plan was then corrected, and the specification holds the corrected rule.
A second review of the corrected plan found four more cases, entered as
R2-1 to R2-4.

The first review's findings are listed below. The test column names the
testbench case or flow run that covers each one. A test that does not exist
yet is marked as planned.

.. list-table:: First review
   :header-rows: 1
   :widths: 7 27 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - DR-01
     - A store's address arrives after a younger load to the same address has
       read stale data, and commit retires the load because it reads no LQ
       state.
     - High
     - The store pipe sets the exception bit of the oldest marked load, and
       the store completes no earlier than that mark.
     - Planned: bench case with a late store address under an executed
       younger load; Murphi message model.
   * - DR-02
     - A load compares against the SQ in the cycle a store's address
       arrives, before the load counts as executed, and both searches miss.
     - High
     - A load is written into its LQ entry in its first forwarding cycle and
       counts as executed from the second. A store's SQ write leads its LQ
       search by one cycle.
     - Planned: Murphi pipeline model over every relative timing, with its
       counterexamples as bench cases.
   * - DR-03
     - A group of eight meets a disabled slot and must write two rows of one
       slot column in one cycle.
     - High
     - A group that spills holds ``disp_ready`` low for one cycle, and the
       spill is written then.
     - Planned: bench case with disabled slots and full groups, every
       committed payload checked against the model.
   * - DR-04
     - Three load pipes forward from one store pipe in one cycle, a drain
       slot is lost for good and the SQ fills.
     - High
     - A drain never waits for forwarding. The displaced load is replayed.
     - Planned: sustained run with forwarding traffic, ``commit_per_cycle``
       at 8.0.
   * - DR-05
     - The ROB drains after a group, and the restart PC is taken from the
       next row's stale group PC when the next group's first micro-op
       faults.
     - High
     - When the oldest uncommitted micro-op starts a group, the restart PC is
       the group PC of its own row.
     - Planned: bench cases with a fault on the first micro-op after the ROB
       empties, after reset and after the half-window wrap.
   * - DR-06
     - A completion in the cycle after acceptance lets commit read the row
       before its payload write.
     - Medium
     - A row commits only once its payload write has settled.
     - Planned: bench case with completion in the earliest cycle the
       interface allows.
   * - DR-07
     - A page fault from a writeback port reaches commit with the code given
       at dispatch.
     - Medium
     - Writeback ports carry a 5-bit code, kept with the ROB and record index
       in an exception location register that only an older exception
       overwrites.
     - Planned: bench case with writeback exceptions out of order.
   * - DR-08
     - A small LQ cannot hold three loads a cycle for the ten or more cycles
       each stays.
     - Medium
     - ``LQ_DEPTH`` is chosen for size only where the sustained run still
       reads 8.0. The specification derives the floor, and finds that the
       SQ sets it.
     - Planned: sustained run at the chosen depth.
   * - DR-09
     - Empty slots counted as done carry the head over unallocated rows past
       the tail.
     - Low
     - A slot that is not valid counts as done only in an allocated row.
     - Planned: bench case that drains the ROB to empty and refills it.
   * - DR-10
     - At power-up the partition's reset is held while its clock is gated,
       its flops come up valid and incomplete, and the next power-down
       waits for ever.
     - High
     - The partition clock starts first, and the reset is held for 16 of its
       cycles with the clamps closed.
     - Planned: four-state simulation of power-down and power-up in
       mid-traffic, with the upper state unknown at power-up.
   * - DR-11
     - The fault log sets an entry's disable bit before its exception, and a
       commit loop reading disable bits retires the entry as done.
     - High
     - Allocation writes all eight valid bits of a row. The commit loop uses
       valid, complete and exception bits only, and disable bits are read
       by allocation alone.
     - Planned: bench case of each fault class at the head, and a disable
       write racing the sweep.
   * - DR-12
     - A committed store takes a bit flip while it waits, drains to the
       wrong address, and nothing is logged.
     - Medium
     - Byte parity covers SQ address, mask and data. An error before commit
       is precise. An error after commit is logged, holds the store and
       raises ``cmt_uncorrectable``.
     - Planned: bench cases with an SQ fault before and after commit.
   * - DR-13
     - Random record contents after reset classify a first fault as
       permanent, and a 14-bit timestamp wraps a transient into an
       intermittent.
     - Medium
     - The log is written to zero after core reset, the sweep retires aged
       records, and the window plus the sweep period stay below the
       timestamp range.
     - Planned: four-state run with no unknown on disable bits, and a bench
       case across a timestamp wrap.
   * - DR-14
     - BIST overwrites in-flight payload with words of good parity, or fails
       the upper macros through closed clamps.
     - Medium
     - BIST starts only while the block is idle, and the upper macros are
       reported as not run while VDD_SW is off.
     - Planned: BIST in both windows on the final netlist.
   * - DR-15
     - At up to 3.7 W/mm2 in the partition and the ROB region a stock-style
       grid drops 2.3 to 6.5%, above the 2.4% split.
     - High
     - The grid over those regions is designed for the density, with M8 and
       M9 for power alone, M7 straps and three VDD_SW bumps. The 1.9% and
       0.5% split may move after the first placed IR run, with its sum held
       at 2.4%.
     - Planned: static IR at both levels from the first placed trial.
   * - DR-16
     - The ROB region starts at 80%, with its cells and ten macros in 84 by
       70 um.
     - High
     - The ROB and LSQ boundary west of the notch moves down (to
       y = 43.2 um after snapping), which brings both regions near 60%.
     - Planned: placed utilization by region from the floorplan check.
   * - DR-17
     - About 1,150 partition pins face the ROB region on 42 um of edge.
     - Medium
     - The same boundary move gives the partition 69 um facing the ROB
       region, and its control pins move to its north edge.
     - Planned: the placed partition's pin map and global-route overflow.
   * - DR-18
     - Twice the top's estimate passes the 110,000 cells that sign-off fits
       on this machine.
     - Medium
     - Not changed as found. Synthesis settings alone move the count by
       half, so the machine's fit is held by ``LQ_DEPTH`` at trial
       synthesis. The ceilings held by sign-off are 100,000 and 12,000.
     - Planned: trial synthesis count for each level in the run records.
   * - DR-19
     - Region coordinates lie off the grid (112 um is 414.8 rows).
     - Low
     - Every region edge is snapped to rows, sites and the M4 to M7 tracks.
     - Planned: the floorplan check in CI.

Second review
=============

The second review's cases are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 7 27 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-1
     - A store commits in the same cycle as a younger load that its search
       is about to mark, because the store's complete bit lands first in the
       other half of the ROB.
     - High
     - The store's complete bit is set no earlier than the edge that sets the
       marked load's exception bit, with the same latency to both halves.
     - Planned: bench case with the store and the load in opposite halves;
       Murphi pipeline model.
   * - R2-2
     - A completion from a flushed micro-op arrives late and completes the
       micro-op that now owns its ROB index.
     - High
     - After a flush ``disp_ready`` stays low until ``cmt_flush_done``
       reports that every pipe has cancelled or finished its flushed
       micro-ops.
     - Planned: bench case with completions delayed past a flush.
   * - R2-3
     - The window changes size while the ROB holds entries, the head wraps
       at a different row from allocation, and commit hangs.
     - High
     - Allocation registers the row after which it last wrapped, and the
       head wraps there. At power-down with an empty ROB whose pointers lie
       in rows 32 to 63, both move to row 0 before isolation.
     - Planned: bench case with power-down and power-up in mid-traffic and
       with an empty ROB in the upper rows.
   * - R2-4
     - A core reset while VDD_SW is off leaves no safe state when the power
       sequence is started by edges of the request.
     - High
     - ``power_ctl`` resets to isolated, with ``pwr_sw_ack`` and the request
       synchronizer high, and then acts on the synchronized request level.
     - Planned: bench case of a core reset in the half window and in each
       power sequence.
