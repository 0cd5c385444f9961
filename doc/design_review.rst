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
R2-1 to R2-4. Two cases raised later against the specification and the RTL
are entered in the same table as R2-5 and R2-6.

The first review's findings are listed below. The test column names the
testbench test or flow check that covers each one, by the name that the
bench (``+test=``) or the flow uses. Every bench test passed once against
commit a0788e1 at the default depth of 72 with seed 1, in a two-state build
made for this table, which is marked "passed once". At commit f6f56cf, after
the LSQ's offer list changed and the default depth became 36, the same bench
fails seven of the ten tests at both 36 and 72 on dispatch that stops
(``workload``, ``registers`` and ``mbist`` pass), and the older bench fails
the same way against that RTL. These failures are reported against the LSQ
and stand as misses. The bench's later runs are in the bench record, and a
test that does not exist is marked as planned.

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
     - Bench test ``forwarding``, late store address under an executed younger
       load in the same and in a later row (passed once). Murphi message model:
       no error in 10,638,290 states, and its seeded fault M1 refuted.
   * - DR-02
     - A load compares against the SQ in the cycle a store's address
       arrives, before the load counts as executed, and both searches miss.
     - High
     - A load is written into its LQ entry in its first forwarding cycle and
       counts as executed from the second. A store's SQ write leads its LQ
       search by one cycle.
     - Bench test ``forwarding``, a store and a younger load on one address
       from four cycles before to four after, and the model's cases P1 and P3
       (passed once). Murphi pipeline model: no error in 24,173,024 states,
       seeded faults P2 and P3 refuted.
   * - DR-03
     - A group of eight meets a disabled slot and must write two rows of one
       slot column in one cycle.
     - High
     - A group that spills holds ``disp_ready`` low for one cycle, and the
       spill is written then.
     - Bench test ``disable``, full groups spilling over disabled slots in both
       halves and a new pattern while micro-ops are in flight, every commit
       checked against the model (passed once).
   * - DR-04
     - Three load pipes forward from one store pipe in one cycle, a drain
       slot is lost for good and the SQ fills.
     - High
     - A drain never waits for forwarding. The displaced load is replayed.
     - Bench test ``workload``, sustained run with forwarding traffic, ``FIGURE
       commit_per_cycle`` 8.0 required: 8.00 at the default depth of 72 (passed
       once).
   * - DR-05
     - The ROB drains after a group, and the restart PC is taken from the
       next row's stale group PC when the next group's first micro-op
       faults.
     - High
     - When the oldest uncommitted micro-op starts a group, the restart PC is
       the group PC of its own row.
     - Bench tests ``flush`` (exception on the first micro-op after the ROB
       empties) and ``power`` (group start after the half-window wrap), passed
       once. After reset: planned.
   * - DR-06
     - A completion in the cycle after acceptance lets commit read the row
       before its payload write.
     - Medium
     - A row commits only once its payload write has settled.
     - Bench tests ``workload`` (writeback one cycle after acceptance) and
       ``flush`` (writeback exception on a group's first micro-op, completed at
       once), passed once.
   * - DR-07
     - A page fault from a writeback port reaches commit with the code given
       at dispatch.
     - Medium
     - Writeback ports carry a 5-bit code, kept with the ROB and record index
       in an exception location register that only an older exception
       overwrites.
     - Bench test ``flush``, an older writeback exception after a younger one
       (passed once).
   * - DR-08
     - A small LQ cannot hold three loads a cycle for the ten or more cycles
       each stays.
     - Medium
     - ``LQ_DEPTH`` is chosen for size only where the sustained run still
       reads 8.0. The specification derives the floor, and finds that the
       SQ sets it.
     - Bench test ``workload`` built at depths 54 to 72 against commit a0788e1
       (specification, Depth for eight a cycle): 5.76 at 54, 7.56 at 60, 6.22
       at 64 and 8.00 only at 72, where the top is over its cell ceiling. Open.
   * - DR-09
     - Empty slots counted as done carry the head over unallocated rows past
       the tail.
     - Low
     - A slot that is not valid counts as done only in an allocated row.
     - Bench test ``flush``, drain to empty and refill with single micro-ops
       (passed once).
   * - DR-10
     - At power-up the partition's reset is held while its clock is gated,
       its flops come up valid and incomplete, and the next power-down
       waits for ever.
     - High
     - The partition clock starts first, and the reset is held for 16 of its
       cycles with the clamps closed.
     - Bench test ``power``, power-down and power-up in traffic (passed once).
       Four-state run with every partition flop unknown at power-up
       (``make check-gate``, on the RTL and the final netlists of UR33 and
       SR39): passes.
   * - DR-11
     - The fault log sets an entry's disable bit before its exception, and a
       commit loop reading disable bits retires the entry as done.
     - High
     - Allocation writes all eight valid bits of a row. The commit loop uses
       valid, complete and exception bits only, and disable bits are read
       by allocation alone.
     - Bench test ``faults``, each class at the head in an upper ROB entry, an
       LQ entry and an SQ entry (passed once). Disable write racing the sweep:
       planned.
   * - DR-12
     - A committed store takes a bit flip while it waits, drains to the
       wrong address, and nothing is logged.
     - Medium
     - Byte parity covers SQ address, mask and data. An error before commit
       is precise. An error after commit is logged, holds the store and
       raises ``cmt_uncorrectable``.
     - Bench test ``faults``, SQ entry fault before commit (passed once). SQ
       fault after commit with ``cmt_uncorrectable``: planned.
   * - DR-13
     - Random record contents after reset classify a first fault as
       permanent, and a 14-bit timestamp wraps a transient into an
       intermittent.
     - Medium
     - The log is written to zero after core reset, the sweep retires aged
       records, and the window plus the sweep period stay below the
       timestamp range.
     - Bench test ``sweep``, across the timestamp wrap (passed once). The bench
       fails on an unknown control output after reset. Unknown on disable bits:
       planned.
   * - DR-14
     - BIST overwrites in-flight payload with words of good parity, or fails
       the upper macros through closed clamps.
     - Medium
     - BIST starts only while the block is idle, and the upper macros are
       reported as not run while VDD_SW is off.
     - Bench test ``mbist`` in both windows, with a start under traffic ignored
       and a power request held off (passed once). On the final netlists of
       UR33 and SR39, BIST of all 24 register files (``make check-gate``):
       passes.
   * - DR-15
     - At up to 3.7 W/mm2 in the partition and the ROB region a stock-style
       grid drops 2.3 to 6.5%, above the 2.4% split.
     - High
     - The grid over those regions is designed for the density, with M8 and
       M9 for power alone, M7 straps and three VDD_SW bumps. The 1.9% and
       0.5% split may move after the first placed IR run, with its sum held
       at 2.4%.
     - ``scripts/ir_estimate.py``: 0.22% on VDD_SW on the partition's trial
       placement, and VDD 2.66% against 1.9% on the top's latest placement, a
       miss listed in ``signoff/pending``. Sign-off on the routed partition:
       3.79% on VDD_SW against 0.5%, a listed miss, most of it the register
       files' clock energy from the kit's Liberty. Sign-off on the final
       layouts, counted the same way: UR33 0.80% on VDD_SW (rob_upper_11), SR39
       5.71% on VDD, 8.36% on VSS and 1.02% on VDD_SW (shehnai_rob_7), listed
       misses. The estimate at the specification's power on the same layouts:
       0.13% and 1.38%, 1.47%, 0.27% (``make check-ir-estimate``).
   * - DR-16
     - The ROB region starts at 80%, with its cells and ten macros in 84 by
       70 um.
     - High
     - The ROB and LSQ boundary west of the notch moves down, which
       balances the two regions. In the present outline it lies at
       y = 60.48 um of a 155.5 um core.
     - Run S4 (run record "shehnai_rob placement"): regions fill alike, control
       65.8%, ROB 64.1% and LSQ 63.9% of their rows, measured by
       ``scripts/region_utilization.py``.
   * - DR-17
     - About 1,150 partition pins face the ROB region on 42 um of edge.
     - Medium
     - The same boundary move gives the partition 69 um facing the ROB
       region, which holds its 1,036 pins at 82% of the places.
     - Run U2 (run record "rob_upper placement"): every pin on the east edge,
       global-route overflow 0, tightest spot at the pins 117% of what
       detailed routing can fill. Routed partition UR33: 1,035 pins on the
       east edge, no router marker, DRC and LVS pass (rob_upper_11).
   * - DR-18
     - Twice the top's estimate passes the 110,000 cells that sign-off fits
       on this machine.
     - Medium
     - Not changed as found. Synthesis settings alone move the count by
       half, so the machine's fit is held by ``LQ_DEPTH`` at trial
       synthesis. The locked ``cells`` figures, 100,000 and 12,000, are the
       planned sizes, which synthesis may exceed by half.
     - Run record "Load-queue depth from trial synthesis", section 2: the top
       synthesizes to 81,995 cells at ``LQ_DEPTH`` 36 and 118,479 at 72, so the
       ceiling binds near 54. The sustained run at the chosen depth of 51:
       8.0 a cycle, with 99,920 cells synthesized at the top (shehnai_rob_7).
   * - DR-19
     - Region coordinates lie off the grid (112 um is 414.8 rows).
     - Low
     - Every region edge is snapped to rows, sites and the M4 to M7 tracks.
     - The grid check of ``flow/floorplan.tcl``, which stops the flow on an
       off-grid corner, and ``scripts/check_floorplan.py``, which passed every
       rule on run U2 and was seen to fail on five planted faults. In CI on the
       top (``make check-floorplan``): passes on SR39.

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
     - Bench test ``forwarding``, ordering case with the store and the load in
       different rows and the model's case P1 (passed once). Murphi pipeline
       model with seeded fault P1 refuted. Store and load in opposite halves:
       planned.
   * - R2-2
     - A completion from a flushed micro-op arrives late and completes the
       micro-op that now owns its ROB index.
     - High
     - After a flush ``disp_ready`` stays low until ``cmt_flush_done``
       reports that every pipe has cancelled or finished its flushed
       micro-ops.
     - Bench tests ``flush``, late completions between the flush and
       ``cmt_flush_done``, and ``forwarding``, the model's case P4 (passed
       once). Murphi pipeline model with seeded fault P4 refuted.
   * - R2-3
     - The window changes size while the ROB holds entries, the head wraps
       at a different row from allocation, and commit hangs.
     - High
     - Allocation registers the row after which it last wrapped, and the
       head wraps there. At power-down with an empty ROB whose pointers lie
       in rows 32 to 63, both move to row 0 before isolation.
     - Bench test ``power``, power-down with the ROB drained empty and its
       pointers in the upper rows, and a group start after the head wrapped in
       the half window (passed once).
   * - R2-4
     - A core reset while VDD_SW is off leaves no safe state when the power
       sequence is started by edges of the request.
     - High
     - ``power_ctl`` resets to isolated, with ``pwr_sw_ack`` and the request
       synchronizer high, and then acts on the synchronized request level.
     - Bench test ``resets``, core reset while VDD_SW is off with the request
       high (passed once).
   * - R2-5
     - A younger load issues in the same cycle as an older store to the same
       address is taken on a drain port. The store has left the SQ and the
       cache has not yet got it, so neither serves it to the load.
     - High
     - No change to the block. The case falls under the drain rule of the
       interface specification (Store pipes and drain): a load that returns
       neither hit nor replay must read cache data that holds every store
       taken on a drain port in the cycle of the load's issue or earlier, so
       the cache answers for the store.
     - Directed bench test ``drain_race``, the store taken on a drain port
       from two cycles before the load's issue to three after it, on one
       address: neither hit nor replay with the cache holding the store up
       to the issue cycle, a hit with the store's data after it (passed at
       commit edc2c2c).
   * - R2-6
     - A control reset asserted near a ``ctl_clk`` edge is taken at that edge
       by some ``ctl_clk`` flops and not by others, because the reset
       synchronizers assert asynchronously and their assertion is untimed. A
       disable-array or threshold write over AXI4-Lite can then reach the
       core with its request set and its address or data cleared. A core
       reset does the same to the core side of an access.
     - High
     - Each reset is asserted as well as released through its two-stage
       synchronizer, so its domain takes it at one edge over timed paths.
       Until the synchronized reset acts, the pin itself masks its own
       domain's valid inputs and handshake outputs, and for the core closes
       the clamps and raises ``pwr_sw_ack``. The AXI4-Lite channel flags take
       the pin while their address and data registers do not, and the
       other domain sees the reset only through the synchronized reset.
     - Bench tests ``resets`` and ``power`` and the four-state reset and
       power-off runs on the RTL of commit 569cb57 (passed once). Bench test
       ``reset_phases``:
       each reset alone, asserted at each phase of the other clock while
       AXI4-Lite writes to the disable array and thresholds are in flight, in
       mid-traffic, and an access in the first cycle after each reset ends
       (passed in the bench's sign-off run on the RTL of commit 569cb57).

Changes after the plan
======================

Four changes to the architecture were made during design. Each is entered
below with a case worked through it. C-1, C-3 and C-4 have since had the
independent review that the requirements ask for (see `Review of C-1`_,
`Review of C-3`_ and `Review of C-4`_). C-2 has not, and C-3 replaces its
outline.

.. list-table:: Changes after the plan
   :header-rows: 1
   :widths: 7 30 8 27 28

   * - ID
     - Change and case
     - Severity
     - Outcome
     - Test or run
   * - C-1
     - The group PCs of rows 32 to 63 move from ``rob_upper`` to the
       always-on row PC unit. Case: power-down with the head in row 40 and
       a fault on the first micro-op of row 41. The restart PC now comes
       from an always-on register, so it is right whatever the clamps do,
       and after power-up each upper row's PC is written with its payload
       before commit reads it. The partition loses 96 pins and about 2,500
       cells (10,728 to 8,196 at trial synthesis), and the ROB region gains
       1,536 flops.
     - Medium
     - Accepted in the specification. The ROB region, already the densest,
       grows further, which adds to the outline risk recorded in the plan.
     - Bench tests ``power`` and ``flush`` (passed once). Top trial synthesis
       and placement by region (planned).
   * - C-2
     - The outline grows from 221.2 by 138.2 um to 248.8 by 155.5 um of
       core, after the partition's first placement filled 78% of its rows
       (runs U1 and U2) and the top's first trial counted about 82,000 cells
       at ``LQ_DEPTH`` = 36. The partition becomes 25.92 by 129.6 um. Case:
       its east edge keeps 69.12 um facing the ROB region, so its 1,036 pins
       still fit (82%), and the commit loop's crossing keeps its length.
     - Medium
     - Accepted in the specification. The depth window is now about 54 to
       67 between the sustained rate and the cell ceiling.
     - Runs U1 and U2, run record "rob_upper placement" (placement only). Top
       placement by region (planned).
   * - C-3
     - The layout is built in exactly the outline that 62% starting
       utilization gives for the synthesized netlists (26,262 um2 of core at
       the freeze of ``LQ_DEPTH`` 36). The partition becomes 27.648 by
       120.96 um, set by its routing, the control region moves to the
       south-west corner under it, and the payload row starts east of the
       clamps' fence. Case: every net between the control region and the
       rest of the top, above the partition, passed under the payload row by
       the partition's corner, where the router circled (SR32).
     - Medium
     - Accepted in the specification. The control region's nets now leave
       east into the LSQ region, and the top's M6 and M8 straps keep the
       partition's lines.
     - Runs UR27 to UR32 and SR30 to SR34 (records "rob_upper routing",
       section 12, and "shehnai_rob routing", section 15); floorplan check in
       CI.
   * - C-4
     - The drain reads a store's data in the cycle in which the SQ sees its
       commit, a cycle earlier, and its position wraps from the last SQ
       entry to entry 0 instead of walking the padding of the index space.
       ``LQ_DEPTH`` becomes 51. Case: the sustained workload at 54, with an
       SQ of 36 entries padded to 40. Before the change the drain lost four
       cycles a lap and the run read 6.5. The SQ residence is now 14 cycles,
       so 2 x 13 + 8 = 34 SQ entries sustain eight a cycle, and the run
       reads 8.0 at 51 and 7.4 at 50. A store is offered on a drain port two
       cycles after its commit at the earliest, not three.
     - Medium
     - Accepted in the specification and the interface. The commit now
       reaches the store-data macros' read address in one cycle, across the
       block. In trial synthesis at 51 that path reads -114.6 ps before
       layout (-60.8 ps on the same endpoints before the change, -245.5 ps
       the worst path of the top), which only a placed top can settle.
       Without the earlier read the depth would be 54.
     - Bench tests at 51, all ten runs over seeds 1 to 20 (record
       "Load-queue depth from trial synthesis", section 6). Bench check of
       the drain latency, which fails on this RTL with the old limit of
       three cycles. ``make model`` and ``make model-seeded``.

Review of C-1
=============

Change C-1 was reviewed against the specification, the interface and the
RTL of ``rob_dispatch``, ``rob_row_pc`` and ``rob_commit``, following the
power sequence and the commit path. The cases below were worked through it.
No defect was found, and C-1 is closed.

.. list-table:: Review of C-1
   :header-rows: 1
   :widths: 7 30 8 27 28

   * - ID
     - Case
     - Severity
     - Outcome
     - Test or run
   * - C-1.1
     - After power-up a group of eight starts in row 40, whose slots 5 to 7
       are disabled, and spills three micro-ops into row 41. The first of
       them faults.
     - None
     - Row 41 takes the group PC from dispatch's group register in the
       cycle after row 40. No group can replace that register in between,
       because ``disp_ready`` is low and an empty-row skip waits for the
       spill write. The restart PC is row 41's group PC plus the next offset
       of row 40 slot 4, as specified.
     - Bench tests ``disable`` (spills over disabled slots in both halves)
       and ``power`` check the restart PC of every exception against the
       model. Whether their runs fault the first micro-op of a spill row was
       not checked.
   * - C-1.2
     - Rows 32 to 63 keep the PCs of the last full window while VDD_SW is
       off, and the head reaches row 33 soon after power-up.
     - None
     - A row's PC is written in the cycle of its payload write, and commit
       reads a row only once that write has settled, so a stale PC is never
       used.
     - Bench test ``power``, groups in the upper rows after each power-up.
   * - C-1.3
     - Rows 44 and 45 together hold fewer than eight enabled slots, so row
       44 is allocated empty. Its PC is written from ``disp_pc`` while the
       port is idle, which can be unknown in a four-state simulation.
     - Low
     - Commit never stops in a row without a valid slot, and the next
       micro-op starts a group in the next row, so the value is never read.
       The unknown comes from an idle input port and not from the switched
       half. The group PC flops have no reset, so a four-state check of
       always-on flops must allow an unknown in them until their row is
       written.
     - The four-state runs of ``make check-gate`` (VDD_SW off in traffic,
       reset from an unknown start) pass on the final netlists of UR33 and
       SR39. Whether they reach this case was not checked.
   * - C-1.4
     - Timing, clamps and supply of the moved registers.
     - Low
     - The head PC is a 64-to-1 selection of 48 bits from the registered
       head, taken in the cycle after commit stops and registered, so it is
       outside the commit loop. Nothing in ``rob_row_pc`` comes from the
       partition, so no clamp is needed, and in the half window the clock
       gates of rows 32 to 63 stay closed. The 1,536 flops and 32 clock
       gates load VDD in the ROB region, the rail that misses its IR share,
       but each row is clocked only when written.
     - Placement by region on SR39 (``make check-utilization``). Drop of the
       routed top SR39 on VDD: 5.71% by sign-off's count (shehnai_rob_7, a
       listed miss) and 1.38% by the estimate at the specification's power.

Review of C-3
=============

Change C-3 was reviewed from the requirements and the floorplan section of
the specification alone. The cases below were found.

.. list-table:: Review of C-3
   :header-rows: 1
   :widths: 7 30 8 27 28

   * - ID
     - Case
     - Severity
     - Outcome
     - Test or run
   * - FV-1
     - The outline reaches 62% on the synthesized netlist; with scan twins
       and repair the placed top fills about 75% of it.
     - High
     - No change. The floorplan reads the synthesized netlist, and the flow
       swaps the scan flops after the floorplan, so 62% is the starting
       utilization of the netlist that the floorplan is made for. The
       floorplan check measures exactly that netlist and holds the placed
       design to 76% at most.
     - ``make check-floorplan``, rules start utilization and frozen outline.
   * - FV-2
     - The VDD_SW pads at x = 13.824 um stood off the bump lattice, 4.2 um
       from the VDD pads of the same row, and the VDD pads at x = 34 um hung
       over the partition's VDD_SW straps.
     - High
     - Fixed. VDD_SW takes the VDD sites over the partition at x = 9 um, and
       VSS takes x = 34 um, over its own straps on both sides of the
       partition's edge.
     - Bump map of the routed top and sign-off's drop analysis.
   * - FV-3
     - The last VDD column stood 52.7 um from the east edge.
     - Medium
     - Fixed by the same lattice: a VDD column stands at x = 209 um.
     - Sign-off's drop analysis of the top.
   * - FV-4
     - The partition's M6 pins would miss the top's M6 tracks, since the die
       margin is not a whole number of M6 pitches.
     - Medium
     - No change. Every track from M4 up starts at the core's origin, not
       the die's, so the partition's tracks coincide with the top's.
     - Router markers at the partition's pins (none on SR34).
   * - FV-5
     - No partition output carries the disable bits of an upper row.
     - Medium
     - No change. The disable bits of all 512 entries are always-on flops in
       the top's row PC unit, as the unit table says.
     - Bench tests ``disable`` and ``power``.
   * - FV-6
     - The horizontal edge step was called twice the least common multiple
       of the row and track pitches, which is 8.64 um itself.
     - Low
     - Fixed in the wording.
     - None needed.
   * - FV-7
     - The strap pitches of 10.8, 4.752 and 2.7 um are not whole numbers of
       tracks, so some straps block two tracks.
     - Low
     - No change. The pitches follow the register files' step and the drop
       analysis, and both levels route with no marker left.
     - Router markers of UR32 and SR34.

Review of C-4
=============

Change C-4 was reviewed from the requirements and the changed plan text
alone, with the residences and budgets worked again. The cases below were
raised. Each is answered with its outcome and the run that shows it. The
runs named "scratch" were made on copies of the bench with a plusarg added
to the ``workload`` run, kept in the build folder and not committed: one
disables SQ entries before the run starts, and one forces one writeback
exception after the steady-state window and measures the next 2,000 cycles.

.. list-table:: Review of C-4
   :header-rows: 1
   :widths: 7 30 8 27 28

   * - ID
     - Case
     - Severity
     - Outcome
     - Test or run
   * - RV-1
     - After a flush the counter is reloaded while committed stores still
       drain, loses those frees, stays short, and the rate falls to 7.47
       until the next reload.
     - Medium
     - Not reproduced: after one flush in the steady state the counter
       equals the true free count in every stall cycle, because commit
       stops three cycles before the flush and the stores ahead have
       drained by the reload. The loss is real in principle, so each reload
       now adds the entries freed in the three cycles that the registered
       count leaves out, and the reload is exact.
     - Scratch: 7.944 a cycle in the 2,000 cycles after one flush, before
       and after the fix, with the SQ counter checked against the valid
       bits in each stall cycle. The 14 stall cycles follow a 13-cycle
       commit pause of the bench's traffic, not the counters.
   * - RV-2
     - A disabled SQ entry costs the drain a cycle a lap, and the drain has
       no spare bandwidth, so one disabled entry costs the rate at any
       depth.
     - Medium
     - Fixed. The pair and the position after it step over one free
       disabled entry, from a register that holds the second candidate, so
       a single disabled entry costs the drain nothing. A run of two or
       more still costs a cycle for each entry after the first.
     - Scratch at 72: entry 5 disabled 7.5 before the fix and 8.0 after,
       entries 5 and 9 7.1 and 8.0, entries 5 and 6 7.7 after.
   * - RV-3
     - At 51 one disabled SQ entry leaves 33, one fewer than the 34 the
       rate needs.
     - Low
     - Accepted and stated in the specification with the rates measured.
       Each disabled SQ entry costs as one entry less of depth would.
     - Scratch at 51: entry 5 disabled 7.4 (7.1 before the RV-2 fix),
       entries 5 and 9 7.4, entries 5 and 6 6.7.
   * - RV-4
     - A dropped drain read lets a younger pair reach the ports first.
     - High
     - No fault in the RTL, which cancels the read issued behind a dropped
       one and returns the drain position to the dropped pair, read again
       two cycles later. The rule was missing from the specification and is
       now stated there. No read issues in the cycle after a port held its
       store, so a hold of one cycle drops no read.
     - The bench checks that each pair loads the two oldest committed
       stores in order and that the cache sees each store once, in every
       run with random ready on the drain ports (``forwarding``). Not run with
       same-address stores in consecutive groups at every phase of a hold.
   * - RV-5
     - Keeping port 1 from transferring alone would need a path from
       ``st_drain_ready[0]`` to ``st_drain_valid[1]``.
     - Medium
     - No fault. The interface already makes it a rule for the cache: with
       both ports valid, ready on port 1 alone moves nothing and the cache
       must not take that store. The specification now says so too.
     - The bench's cache drives ready on port 1 alone and takes nothing
       there (``forwarding``).
   * - RV-6
     - The drain finds a parity error in a committed store, with no stated
       outcome.
     - Medium
     - No fault. The specification's fault handling holds the store at the
       drain point for good, logs and classifies the error, and raises
       ``cmt_uncorrectable`` until core reset. C-3 reaches this a cycle
       earlier.
     - Bench test ``faults``, store data found bad only by the drain.
   * - RV-7
     - With fewer than eight enabled SQ entries no group is ever accepted.
     - Low
     - Open. The room for a group of up to eight stores needs eight
       entries, and the block has no smaller group. The specification now
       states the outcome. A fault log that refuses the disable, or a room
       sized to the enabled entries with rename splitting groups, is not
       designed.
     - Bench test ``disable`` (``few_enabled``). With the queue idle
       and seven SQ entries enabled, a held group with a load and a store
       sees ``disp_ready`` low for 400 cycles. One more entry enabled lets
       it in and it commits, and random traffic runs with every entry back.
       The LQ is tested the same way. A scratch copy of the RTL with a room
       threshold of seven fails it.
   * - RV-8
     - The pipeline model leaves out the free-entry counter, and no rerun
       is reported.
     - Low
     - The models were run again after the drain timing changed, and
       ``make model-seeded`` refuted all eleven faults again. The counters,
       their reload and the drain's lap are not in the models, which the
       specification now says. The bench found their faults, over seeds 1
       to 30.
     - ``make model``: no error in the four runs (specification, Model
       checking). Bench runs of the seeds named in the change.
   * - RV-9
     - The cells paragraph gave the plan's estimates beside trial figures
       that contradict them.
     - Low
     - Fixed. The section now opens with the trial synthesis at 51 and the
       placed figures that follow from it.
     - Trial synthesis of the top at 51 (96,708 cells).

Review of C-5
=============

Change C-5 (commit b03f1f4) keeps the free counters' next values in both
queues and the drain's next address and mask as nets in synthesis. It was
reviewed from the requirements and the changed plan text alone. The cases
below were raised, each with its outcome and the run that shows it.

.. list-table:: Review of C-5
   :header-rows: 1
   :widths: 7 30 8 27 28

   * - ID
     - Case
     - Severity
     - Outcome
     - Test or run
   * - RV-C5-1
     - The freed count could be simplified to meet timing and count more
       than the transfers, which would give room that does not exist.
     - High
     - No logic changed: the change adds attributes to three declarations.
       The count is formed as before from valid, ready and the port order.
     - The synthesized netlist of b03f1f4 proved equal to the RTL of
       36ee4bd in modes replace and reset (``make eq-shehnai_rob-synth``
       with the frozen RTL). The bench's room walk in the release run.
   * - RV-C5-2
     - The address and mask could bypass the parity check of the pair.
     - High
     - They are those of the checked pair, as before.
     - The proof of RV-C5-1. The drain parity cases of the bench.
   * - RV-C5-3
     - The pair could load a cycle earlier than before.
     - High
     - No cycle moved.
     - The proof of RV-C5-1.
   * - RV-C5-4
     - Other endpoints behind ``st_drain_ready`` are not addressed, and the
       fanout of the ready inputs grows.
     - Medium
     - Every path from the ready inputs meets in SR50. The port path
       ``st_drain_valid`` had +68 ps in SR43.
     - Flat timing of SR50, every mode at SS and FF (route record,
       section 18).
   * - RV-C5-5
     - The LQ half is not motivated and could slow the commit loop.
     - Medium
     - The LQ counter has the same late count, from commit, and reached
       -58.7 ps at global route in SR47. No commit path is on SR50's worst
       list.
     - Route record, section 18 (SR47, SR48, SR50).
   * - RV-C5-6
     - Reload, flush, reset and the stop at zero are not placed against the
       select.
     - Medium
     - They lie in each next value, ahead of the select, as in the RTL of
       36ee4bd. The plan now says so.
     - Plan text. The proof of RV-C5-1.
   * - RV-C5-7
     - A disabled entry freed in flight must not be counted.
     - Medium
     - The count takes enabled entries only, as before. The plan now says
       so.
     - Plan text. The bench's disable runs.
   * - RV-C5-8
     - Hold at FF could take back the gain.
     - Medium
     - Hold meets at FF in every mode.
     - SR50: hold +4.9 ps at FF, setup +7.6 ps at SS after it.
   * - RV-C5-9
     - The attribute's reach into layout is unclear, and nothing shows that
       the select is last.
     - Medium
     - The attribute binds synthesis alone. The layout's repair may still
       size and buffer these nets. No netlist query was made; the timing
       of the paths shows the effect.
     - Flat timing of SR50. Sign-off's electrical item in the release run.
   * - RV-C5-10
     - A path from a late input to an output such as ``disp_ready`` would
       not fit the cycle.
     - Low
     - The room for a group is formed from registers alone, as the plan
       already says. No separate report was made.
     - None beyond the flat timing of SR50.
   * - RV-C5-11
     - The wording gives no figures, ranges or port names.
     - Low
     - Fixed: the plan gives the 418 ps, the ranges 0 to 8 and 0 to 2, and
       ``st_drain_ready``.
     - Plan text.
   * - RV-C5-12
     - After the freeze a change goes in as an ECO patch.
     - Low
     - The change is made at a re-freeze of the RTL, not as an ECO, and is
       listed in the freeze record with its cause. The outline stays that
       of the frozen netlist (62.1% of the same core).
     - Freeze record, section 5. ``make check-floorplan`` on SR50.

Findings during design
======================

The findings below were raised against the RTL after the reviews. Each names
the case that failed, the fix and the run that covers it.

.. list-table:: Findings during design
   :header-rows: 1
   :widths: 7 30 8 27 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - D-1
     - The clamp enable ``clamp_open``, formed from ``iso_open``, drives 400
       clamps, and the path from ``iso_open`` through them into the payload
       bank registers of ``rob_commit`` missed a cycle by 53.5 ps at one
       placement of the top.
     - Medium
     - ``iso_open`` changes only in the close and open steps of the power
       sequence. Then no row from 32 to 63 is allocated or written, the head
       lies in rows 0 to 31 and BIST is idle, so no register uses a clamp
       output at the first edge after a change. The path through the clamps
       has two cycles in the full-window constraints. The timer, run on the
       synthesized top with those constraints, finds paths through the
       clamps only to commit's head, retire, stop and payload bank
       registers and to BIST's fail register, and each is held off by one
       term of the assertion.
     - Assertion ``clamp_enable_settles`` in ``shehnai_rob``, checked in
       every bench run. The bench passes at both levels at ae02bf5, and the
       assertion fails on a copy of ``power_ctl`` that closes the clamps
       before the upper rows drain.
   * - D-2
     - A complete load is the oldest micro-op, and its LQ entry takes a bit
       flip one cycle before the loop can retire it. The error reaches the
       ROB status three cycles after the entry check registers it, the loop
       retires the load first, and no exception is raised and no fault is
       classified. A store in the same window commits and ends as
       ``cmt_uncorrectable`` instead of a precise exception.
     - Medium
     - Commit retires nothing and does not stop while an LQ or SQ entry
       fault is on its way from the entry check to the status. An error
       present before the cycle in which the loop retires its micro-op is
       therefore precise. One that first appears in that cycle counts as an
       error after commit. A store's completion lands at the same edge as
       the report of a flip present in its search cycle, so an ordering
       search that read a flipped address never lets its load retire,
       before or after this fix.
     - A copy of the ``faults`` test in which the target load is alone in
       the ROB and completes one cycle after its injected issue: the load
       commits without its exception at ae02bf5 and raises code 31 at
       26eb03f. Bench test with this case: planned.
   * - D-3
     - After a flush or a disable change the free counter of a queue is
       reloaded short of the true count. The registered count then admits a
       group larger than the counter, which wraps to 127 and gives room for
       entries still held: "SQ entry 19 offered while micro-op 12532 holds
       it" at 36 (``disable``, seed 11).
     - High
     - The counter stops at zero, and a reload adds the entries freed in
       the three cycles that the registered count leaves out.
     - ``disable`` seeds 11 and 25 and ``forwarding`` seed 6 fail at
       10b01ab at 36, and five ``disable`` seeds of 30 at 51. All ten runs
       pass over seeds 1 to 20 at d306cb5 and later.
   * - D-4
     - With every SQ entry disabled the offer scan runs round the index
       space a block a cycle, and the drain position, which chased it a
       position a cycle, fell a lap behind. A later flush rolled the tail
       back onto a kept store, which then never drained and stopped
       dispatch (``forwarding``, after the depth discovery, nine of 20
       seeds at 51 once the drain read a cycle earlier).
     - High
     - While the SQ holds no store the drain position is the next position
       to be allocated, so its lap follows the allocation.
     - ``forwarding`` over seeds 1 to 20 at 51.
   * - D-5
     - A flush drops the group that a test's ``dispatch_group`` offers, and
       the test then waits for it until its limit (``power``, seed 14 at
       51).
     - Low
     - A testbench fault. ``dispatch_group`` offers a dropped group again.
     - ``power`` over seeds 1 to 20 at 51.
