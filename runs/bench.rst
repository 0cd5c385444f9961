.. ===========================================================================
.. bench.rst   Testbench, mutant and coverage runs of 2e7aab7 and ec9f22c
.. ===========================================================================

Bench, mutants and coverage at 2e7aab7 and ec9f22c
==================================================

The self-checking bench drives the top through its ports alone and tests the
partition where it stands, as ``shehnai_rob_tb.dut.u_upper``. The register
file models take a bench package, ``shehnai_rob_tb_faults_pkg``, through
which the bench cuts VDD_SW under the partition's macros and sticks bits of
any macro. Sections 1 to 4 also give the runs of ec9f22c, which added both.
The earlier mutant, coverage and gate simulation runs were made on an
export of commit 2e7aab7, whose RTL is the frozen RTL, at the default
``LQ_DEPTH`` of 36 and on two cores each. The lock check reads N/A in an
export, because no locked limits lie beside it, and is left to CI. The runs
of ec9f22c and the bench runs of section 1 were made in a working copy on
four threads, where the lock check passed. The RTL under ``rtl/`` is that of
2e7aab7 in all of them, the register file models aside.

1. Bench at both levels
-----------------------

All ten runs pass at both levels, and so do the eleven of ec9f22c, whose
bench is that of d99f10d. The runs below were made on four threads, at
4545481 before the fault runs and at d99f10d after them.

.. code-block:: text

   signoff run signoff/shehnai_rob.toml --only lock,design,bench -j 4   (4545481)
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        14 of 14 items passed, 116 s
   figures: bench_commit_per_cycle=4.8

   signoff run signoff/shehnai_rob.toml --only lock,design,bench -j 4   (d99f10d)
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 103 s
   figures: bench_commit_per_cycle=4.8

   signoff run signoff/rob_upper.toml --only lock,design,bench -j 4     (4545481)
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        13 of 13 items passed, 95 s

   signoff run signoff/rob_upper.toml --only lock,design,bench -j 4     (d99f10d)
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        14 of 14 items passed, 106 s
           note: tested through a level above, as shehnai_rob_tb.dut.u_upper

The table gives the length of each run in core cycles and the exceptions it
raised, as the bench printed them at its end.

============ ======== ========== ========= ============== ========
Run          Cycles   Commits    Exc.      Entry faults   Ordering
============ ======== ========== ========= ============== ========
workload        2,466     11,104         0              0        0
forwarding     14,112      7,768       293              0      292
faults          8,878     10,810        47             47        0
sweep          17,438      1,298        11             11        0
disable         7,020     11,582        51              0        0
power          12,847     27,380       132              0        0
resets          5,585     13,774        29              0        0
flush          30,885     25,071     1,666              0        0
registers       3,516      1,954         0              0        0
mbist          10,993     12,857         2              2        0
mbist_faults   19,958          0         0              0        0
============ ======== ========== ========= ============== ========

The first ten runs print the same figures at d99f10d as before. VDD_SW may
be cut five times in the power run (4,581 cycles), twice in the mbist run
(2,559), once in the resets run (1,455) and once in mbist_faults (1,907).
The eleven runs took 9.5 s of simulation together (8.6 s for the ten
before), against the sign-off command's 40 s.

The sign-off bench holds at most twelve runs, and the reset_phases and
drain_race runs took the last two places, so the mbist run now calls the
stuck-bit part after its own March run, and mbist_faults is no longer a run
of its own. The mutant counts below were taken with it as a run of its own;
the final sign-off runs recount them with the merged run.

On the RTL frozen again at 36ee4bd the full sign-off runs recounted them
with the merged mbist run: the partition caught 29 of 30 and 18 of 20
(survivors 25, 106 and 108, rob_upper_10), and the top, whose RTL change
drew new mutants, caught 27 of 30 and 19 of 20 (survivors 24, 29 and 30 in
the wide draw and 94 in the control draw, shehnai_rob_6). Two of these now
fail the bench and two are equivalent, as the last part of section 3 gives.

The workload commits 8.0 micro-ops a cycle at 36ee4bd, at ``LQ_DEPTH`` 51
(runs/lq_depth.rst); the paragraph below describes the frozen RTL before.

The workload commits 4.8 micro-ops a cycle against the specification's 8.0.
The miss is listed in ``signoff/pending`` and explained in the load-queue
depth record. The flush and forwarding runs are the longest because of the
two sweeps of section 2.

2. Checks added
---------------

Each check below was added to answer a surviving mutant, an unreached
branch or a fault seen elsewhere. The last column names the mutant, or the
changed copy of the RTL, on which its run was seen to fail in a private build
of the bench. The two-exception case was not seen to fail alone, because on
a register that keeps the younger exception the random part of the flush run
fails first.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Check
     - Run
     - Fails on
   * - A writeback exception on every port at every entry of rows 32 to 63,
       written back before the older slots of its row complete
     - flush
     - A set decode that loses an exception, or sets a second slot or row
       (partition mutants 0, 3, 6, 19, 24 and 26)
   * - An ordering mark from each store pipe at every entry of rows 32 to 63
     - forwarding
     - A mark port's row compare with a wrong constant (partition mutant 23)
   * - The ROB filled behind an incomplete oldest micro-op, then drained
     - flush
     - An upper payload macro written in every cycle (partition mutant 102)
   * - The ordering search of a store of each rank 0 to 5 in its group,
       with a younger executed load and an older one on its address
     - forwarding
     - A store's LQ boundary with a bit inverted (top mutant 25)
   * - ``pwr_sw_ack`` falls 24 to 25 cycles after the request pin, 22 after
       the synchronized request
     - power
     - A RELEASE step that ends early (top mutant 91)
   * - Data taken ahead of its address leaves the last addressed register
       alone
     - registers
     - A threshold written outside its own write (top mutant 94)
   * - A lone load whose LQ entry is corrupted completes one cycle after its
       issue and still raises code 31
     - faults
     - The RTL before the retirement hold (commits the load with no exception)
   * - 32 transient faults on one record, then a permanent one at threshold 31
     - faults
     - A fault count that wraps instead of stopping at 31
   * - Two exceptions written back in one cycle, the older on the lower and
       then on the higher port
     - flush
     - An exception location register that never takes the right-hand
       entry of a pair (seen in the random part of the run)
   * - A BIST start taken in the cycle in which a group with a store is
       accepted, its last micro-op completing 40 cycles later
     - mbist
     - A BIST that starts without waiting for the ROB and LSQ to empty
   * - A stuck bit in one register file of each kind, at its first or last
       word or a middle one, on the read or the write port: BIST_FAIL holds
       that macro's bit alone and BIST_NOT_RUN reads 0
     - mbist_faults
     - The clamp of upper payload macro 5's fail flag held closed (top
       mutant 14), and a store-data compare that leaves out bit 63 (planted)
   * - A stuck bit in all 24 register files at once, at the last word of
       each, reads 0xFFFFFF
     - mbist_faults
     - A payload wrapper that never compares (partition mutants 94, 104 and
       109)
   * - In the half window, stuck bits in lower payload macro 4 and upper
       payload macro 3: bit 4 alone of BIST_FAIL 7:0 and 23:16, and
       BIST_NOT_RUN 0x00FF00
     - mbist_faults
     - Not seen to fail
   * - While ``pwr_sw_req`` and ``pwr_sw_ack`` are both high, the partition's
       register files lose their words and read new noise every cycle, and
       ``scan_out[5:0]`` must read 0 with ``test_mode`` low
     - power, mbist, resets, mbist_faults
     - The partition's scan outputs tied high with the scan clamp enable
       inverted (planted), as a stitched chain would show top mutant 18
   * - Four-state: ``scan_out[5:0]`` reads 0 while the partition is forced
       to X with ``test_mode`` low, judged at the pins
     - power, in ``gate-xprop-rtl``
     - Top mutant 18 applied by hand, and ``scan_clamp_open.sv`` in
       ``gate-bad-inputs``
   * - A load on each pipe hits a covering store while another store is
       written to SQ entry 0 on each store pipe in the load's compare,
       select or check cycle
     - forwarding
     - A rewrite check that reads another load pipe's store (top mutant 24)
   * - With seven SQ entries free, the cache takes each entry alone on each
       drain port: ``disp_ready`` is low in the cycle of the take and high
       in the next
     - forwarding (drain race cases)
     - A drain count that misses a store taken on port 1 (top mutant 29)
   * - With the SQ idle and seven of its entries enabled, ``disp_ready``
       stays low for 400 cycles while a group is offered. An eighth entry
       lets the group in and it commits. The LQ is tested the same way.
     - disable
     - A room threshold of seven in the SQ, and in the LQ (scratch copies)

The seven-entry checks lengthen the disable run from 7,037 to 8,924 cycles.
The twelve runs of the sign-off bench then took 15.0 s and 17.4 s of
simulation together in two runs of its bench check, which passed 16 of 16
items both times.

The bench also judges no output before the first clock edge of the
power-on reset. Gate simulation starts every flop at random, and the first
sample, taken before any edge, failed every run of the partition's gate
simulation at cycle 1 (``disp_ready high during core reset``).

3. Mutants
----------

The table compares the sign-off mutant runs of three stages. The draw is
the sign-off command's default one at both levels, and it did not move
with the fault runs, whose mutants are the same numbers with the same
changes.

============================ ================ ================ ================
Draw                         First            2e7aab7          ec9f22c
============================ ================ ================ ================
Top, all modules (85%)       26 of 30, 86.7%  27 of 30, 90.0%  28 of 30, 93.3%
Top, control logic (70%)     18 of 20, 90.0%  20 of 20, 100%   20 of 20, 100%
Partition, all modules       22 of 30, 73.3%  29 of 30, 96.7%  29 of 30, 96.7%
Partition, control logic     14 of 20, 70.0%  15 of 20, 75.0%  18 of 20, 90.0%
============================ ================ ================ ================

The first runs were made on 08d3aa3, the top's alone and the partition's in
its first full sign-off run. Each count leaves out the mutants that the
command proved equivalent (one at the top in every run). The runs of
ec9f22c were made on four threads, and those of 2e7aab7 on two.

.. code-block:: text

   signoff run signoff/shehnai_rob.toml --only mutants                    (2e7aab7)
   PASS  mutants      2 of 2 items passed, 920 s
     survivor 14 (all): rtl/iso_clamp.sv:15: u_power_ctl.state[3] stuck at 0 at pin B of u_iso.g_clamp[397].u_and
     survivor 18 (all): rtl/shehnai_rob.sv:553: ... test_mode inverted in 'iso_open | test_mode'
     survivor 30 (all): rtl/lsq_load_queue.sv:370: bit 4 of a constant inverted in 'shown[i] = list_q[i+s];'

   signoff run signoff/rob_upper.toml --only mutants                      (2e7aab7)
   PASS  mutants      2 of 2 items passed, 322 s
     survivor 25 (all): rtl/rob_upper.sv:127: 'rst || flush' stuck at 0 as the condition of 'valid_q[r] <= '0;'
     survivors 94, 104, 106, 108, 109 (control): rtl/ram_rob_payload.sv, BIST range and read-range enables

   signoff run signoff/shehnai_rob.toml --only lock,design,bench,mutants -j 4   (ec9f22c)
   PASS  mutants      2 of 2 items passed, 408 s
     all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
     survivor 18 (all): rtl/shehnai_rob.sv:553: u_load_queue.g_entry[0].u_alloc_gate.test_mode inverted in
       'iso_open | test_mode', in the logic of scan_clamp_open
     survivor 30 (all): rtl/lsq_load_queue.sv:370: bit 4 of a constant inverted in 'shown[i] = list_q[i+s];',
       in the logic of u_load_queue.shown (Yosys's $mux, pin A, bit 4 of 8)

   signoff run signoff/rob_upper.toml --only lock,design,bench,mutants -j 4     (ec9f22c)
   PASS  mutants      2 of 2 items passed, 168 s
     all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
     survivor 25 (all): rtl/rob_upper.sv:127: 'rst || flush' stuck at 0 as the condition of 'valid_q[r] <= '0;',
       in the logic of valid_q
     survivor 106 (control): rtl/ram_rob_payload.sv:87: 'bist_active && bist_read' stuck at 1, in the logic of
       g_macro[3].u_payload.read_in_range_q
     survivor 108 (control): rtl/ram_rob_payload.sv:88: 'bist_active && bist_read' stuck at 1 as the condition of
       'read_in_range_q <= bist_in_range;', in the logic of g_macro[4].u_payload.read_in_range_q

The mbist_faults run caught top mutant 14 and partition mutants 94
(``bist_in_range`` of upper payload macro 7 stuck at 0), 104 and 109 (the
read-range register of upper payload macros 3 and 2 never loaded). The
lock, design and bench checks of both runs passed as in section 1.

The survivors that remain are listed below with the reason that no run of
the sign-off bench catches them.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Mutant
     - Change
     - Reason no sign-off run catches it
   * - top 18
     - ``test_mode`` inverted in the partition's scan clamp enable
     - The partition's scan outputs are tied low in the RTL until the flow
       stitches the chains, so ``scan_out[5:0]`` reads 0 whatever the
       enable. The bench may not drive them from inside the design, and the
       mutant runs simulate the design flattened, where the bench could not
       name them. The four-state partition-off check (``gate-xprop-rtl``)
       forces them to X and fails on this mutant applied by hand
       (``scan_out[5:0] reads xxxxxx ... while VDD_SW may be off and
       test_mode is low``), but that check is not part of sign-off.
   * - top 30
     - Bit 4 of the default of an LQ offer position of 15 or lower
     - The offer takes a listed entry for each of the nine values 0 to 8 of
       ``placing``, a register loaded with the number of loads in an accepted
       group, so the default is never read.
   * - partition 25
     - A flush no longer clears the valid bits of rows 32 to 63
     - Commit reads a row's valid bits only while the row is allocated, and
       allocation writes all eight of them. A flush moves the head to the
       tail row, so a stale bit is rewritten before it can be read.
   * - partition 106, 108
     - The read-range register loaded in every cycle instead of on a BIST
       read
     - The BIST engine holds an address for the read and its compare, so the
       register holds the same range when it is used. The stuck bit at word
       31 of every register file, the last word of a payload macro before
       the address leaves its range, was still found with each of these
       mutants on.

Survivors of the final top run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant draw works on the elaborated netlist, so each survivor was first
located in the mutant run's netlist of shehnai_rob_6, where the named
constant is an unrolled loop index. Each was then applied by hand to a
scratch copy of the RTL and run through all twelve runs of the bench of
ff749a6, where all four passed, so they reproduce the survivors. The table
gives the change and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Outcome
   * - top 24
     - In the rewrite check of load pipe 2, the compare with a store that
       store pipe 0 wrote two cycles before the check reads load pipe 0's
       selected entry (``fwd3_idx_q[0]`` for ``fwd3_idx_q[2]``). A load that
       a clean store covers then replays when store pipe 0 writes the entry
       that pipe 0 selected in the load's compare cycle.
     - Caught by the store-beside sweep of the forwarding run, at load pipe
       2, store pipe 0, store written in the load's compare cycle.
   * - top 29
     - Drain port 1 counts a store from SQ entry 4 only if the entry is
       disabled. The free counter then stays one short after each such
       take, so the room waits a cycle for the registered count of the free
       region.
     - Caught by the room walks of the drain race cases, at SQ entry 4
       taken on port 1 and at the takes after it.
   * - top 30
     - Bit 4 of the default of LQ offer 9 (``shown[9]``), the value left
       when no case of ``placing`` from 0 to 8 matches.
     - Equivalent, see below.
   * - top 94
     - The first store of a group placed in SQ entry 33 is allocated there
       even in a flush cycle.
     - Equivalent, see below.

The two failures were seen with the mutants applied by hand and again on the
sign-off command's own mutant netlist (``+signoff_mutant=24`` and ``29``),
in the simulator as well as in Verilator for the hand-applied ones:

.. code-block:: text

   BENCH FAIL [forwarding] cycle 7310: load on pipe 2, store to SQ 0 on store pipe 0 at
     cycle t+0: first result 2 with 0000000000000000, hit with 0000eba55bbf0000 expected
   BENCH FAIL [drain_race] cycle 1438: room walk 1: SQ entry 4 taken on port 1 in cycle 1435,
     disp_ready 0 then 0, 0 then 1 expected

The store-beside sweep covers each of the three load pipes, both store pipes
and the three cycles from the load's compare to its coverage check, 18 cases
in all. The other load pipes hold no match, whose selected index reads 0,
so a check that reads any other pipe's entry sees the write to SQ entry 0.
The room walks fill the SQ to seven free entries and take one store at a
time. The specification's free counter adds the entries freed in a cycle,
so ``disp_ready`` rises in the cycle after the take that frees the eighth.
The first walk loads the ports in pairs from entry 0 and the second starts
with the store in entry 0 alone on port 0, so the 69 takes meet every
entry on both ports, which the run checks. The forwarding run now takes
15,273 cycles and drain_race 2,472. The bench check of the sign-off command
passes on the unmutated RTL at e8cb907, and its twelve runs took 14.2 s of
simulation together against the command's 40 s:

.. code-block:: text

   signoff run signoff/shehnai_rob.toml --only lock,design,bench -j 4   (e8cb907)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 96 s
   figures: bench_commit_per_cycle=8

The forwarding and drain_race runs also pass in the simulator on the
unmutated RTL, with the same cycle counts. The partition's bench check
passes as well (13 of 13 items, ``signoff/rob_upper.toml``), and the top's
coverage check reads 99.322% of lines (2,052 of 2,066) and 98.861% of
branches (781 of 790).

Top 30 is equivalent from the first edge of core reset on. ``placing`` is
the register ``accept_loads``, which reset clears and every later edge loads
with 0 or the count of loads in the accepted group. That count is the
balanced sum of eight bits, so it is at most 8. For each value s from 0 to
8 the offer takes ``list_q[9 + s]``, which lies inside the 24-entry list,
so the default is overwritten in every cycle. Before that edge no output is
judged, and the list registers that the offer feeds are cleared by the
reset.

Top 94 is equivalent as long as the SQ never offers an entry that still
holds a store. Outside a flush cycle the mutated expression is 1 anyway.
In a flush cycle it allocates entry 33 only where the group accepted in the
cycle before placed its first store there. The flush clears the valid and
committed bits of every entry that holds no committed store, so the mutant
then only clears the executed, data-error and reported bits and loads the
ROB index and LQ bound of an entry that is left invalid. Every read of those
five fields is qualified by the same entry's valid bit (the commit match,
the entry parity, the forwarding compare, the store completion check, the
drain candidate and the fault request), or by ``st1_write``, which needs
it and qualifies the store stages after it. Only an allocation sets the valid bit again, and it rewrites all five
fields. A committed store in entry 33 would keep its valid bit, and the
mutant would clear its committed bit, but that needs the SQ to have offered
an occupied entry. The room rule excludes it, and every run checks each
accepted group's SQ entries against the stores it still holds, though no
proof covers it. A probe copy of the RTL printed every flush cycle in which
the first store of the group in flight was placed in entry 33. This arose
five times in the twelve runs (twice in power, three times in resets),
always with entry 33 invalid, and the mutant then cleared its executed bit
and changed its ROB index with no run failing.

4. Coverage
-----------

Line and branch coverage is measured by the sign-off command's own coverage
check, over the ten runs at 2e7aab7 and over the eleven at ec9f22c, where
the stuck bits of mbist_faults reach the failing compare of every kind of
wrapper.

.. code-block:: text

   signoff run signoff/rob_upper.toml --only coverage                     (2e7aab7)
   PASS  coverage     3 of 3 items passed, 273 s
     lines     96.774 % (at least 90), 60 of 62 covered
     branches  96.154 % (at least 90), 25 of 26 covered

   signoff run signoff/rob_upper.toml --only coverage -j 4                (ec9f22c)
   PASS  coverage     3 of 3 items passed, 100 s
     lines     100 % (at least 90), 62 of 62 covered
     branches  100 % (at least 90), 26 of 26 covered

   signoff run signoff/shehnai_rob.toml --only coverage                   (2e7aab7)
   PASS  coverage     3 of 3 items passed, 324 s
     lines     99.212 % (at least 90), 2014 of 2030 covered
     branches  98.721 % (at least 90), 772 of 782 covered
     note: 3 points in constant functions, or in code that constants switch off, are not counted

   signoff run signoff/shehnai_rob.toml --only coverage -j 4              (ec9f22c)
   PASS  coverage     3 of 3 items passed, 171 s
     lines     99.507 % (at least 90), 2020 of 2030 covered
     branches  99.105 % (at least 90), 775 of 782 covered
     note: 3 points in constant functions, or in code that constants switch off, are not counted

The points that the runs of ec9f22c do not reach are listed below with
the reason.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Point
     - Reason
   * - ``ctl_regs.sv`` 314 and 459, ``fault_log.sv`` 248, ``mbist.sv`` 145
     - Default arms of state machines. No input leads to a code outside the
       named states.
   * - ``fault_log.sv`` 545
     - The upper half of FAULT_COUNT moves after 65,536 classifications, far
       beyond the length of a run.
   * - ``lsq_load_queue.sv`` 133 and 135
     - The empty result of ``span()``. The free region runs from the tail to
       the head one lap on, and the tail never passes that point.

5. Exception codes and the SQ rollback
--------------------------------------

The run ``exception_rollback`` holds four groups of directed cases, each of
which also runs alone under its own name. The sign-off bench holds at most
twelve runs, so the forwarding run now also runs the drain race cases, and
``drain_race`` is no longer a run of its own. Directed writebacks on a
chosen port and cycle join the bench's writeback drive.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Cases
     - Input and check
     - On the RTL of b03f1f4
   * - youngest_row
     - 62 rows held, a group of eight spills past a disabled slot into the
       last free row, 63 rows from the head, and its eighth micro-op gets a
       writeback exception (code 26) or an ordering mark (code 30); full
       window with the head in rows 0 and 37, half window in rows 9 and 17
     - Fails: code 0 at ROB 504, 288, 64 and 128
   * - invalid_sets
     - A writeback exception to an unused slot of an allocated row (rows 0,
       40, 31 and 63) two cycles before, with or two cycles after a real
       one (code 4) in the next row, and in the half window an exception
       to ROB 322 or 511 from two cycles before to three after an ordering
       mark in row 0 (code 30)
     - Fails: code 0 at ROB 8, 328, 256 and 0, and code 0 for the mark at
       offsets 0 to 3
   * - sq_flush_disable
     - Committed stores wait in SQ 14 to 16 with the drain held, a flush
       removes the stores in SQ 17 and 18, and a write of
       ``SQ_DISABLE[0]`` starts from 10 cycles before ``cmt_exc_valid`` to
       3 after; the first offer after the flush must be SQ 17
     - Fails at the write 5 cycles before ``cmt_exc_valid`` (offer 19)
   * - late_sets
     - Late writeback exceptions of flushed micro-ops land in the row that
       the head has just left (63 rows behind it in the full window, row
       31 with the head in row 0 in the half window), and the first group
       after the flush raises its own code 21
     - Passes

The sign-off bench check on the RTL of b03f1f4 with these cases passed 15
of 16 items. Its first lines:

.. code-block:: text

   BENCH FAIL [exception_rollback] cycle 1575: SQ rollback with the disable write -5 cycles from cmt_exc_valid: first offer after the flush SQ 19, 17 expected
   BENCH FAIL [exception_rollback] cycle 2849: exception code 0 at micro-op 753 (ROB 504), 26 expected
   BENCH FAIL [exception_rollback] cycle 3175: exception code 0 at micro-op 823 (ROB 504), 30 expected
   BENCH FAIL [exception_rollback] cycle 4415: exception code 0 at micro-op 1073 (ROB 8), 4 expected

On the RTL of 2f9e301 every case passes, and the bench check passed 16 of
16 items with a rate of 8.0. The twelve runs took 22.0 s of simulation
together, ``exception_rollback`` 1.3 s of it. The full sign-off run's
bench, coverage and mutant figures are in the sign-off record of the top.

The check of 2f9e301 that drops a late set to the row that the head has
just left, in the cycle before allocation frees it, is not reached by any
case. A late set to a retired entry that is still valid there was not
found reachable from the ports (commit holds retirement while an LQ or SQ
fault is on its way, a mark lands with its store's completion, and each
micro-op is completed once), and ``late_sets`` reaches flushed entries
only, which the valid and row checks already drop. A fault in that term
would likely go unnoticed by the bench.

6. Gate simulation of the partition
-----------------------------------

With the reset check moved past the first clock edge, every run passes on
the partition's synthesized netlist and on its finished layout, from three
random starts and from all ones. Before the change all 20 items failed at
cycle 1. The synthesized netlist was that of 19:13 UTC and the layout that
of 20:23 UTC.

.. code-block:: text

   signoff run signoff/rob_upper.toml --only gatesim
   PASS  gatesim      20 of 20 items passed, 287 s

7. Not run or not covered
-------------------------

- The specification gives no register for a failing address or a read
  range. BIST reports BIST_FAIL and BIST_NOT_RUN alone, so mbist_faults
  checks the address range only through the words at which it places its
  stuck bits (the first, a middle and the last word of a macro's depth).
- The specification does not say what BIST_FAIL bits 15:8 read after a run
  started with VDD_SW off, so mbist_faults leaves them unjudged there.
- In the sign-off bench the rail cut reaches only the partition's register
  files, whose read data leave the partition as its payload output. Its
  head status, BIST fail flags and scan outputs come from its flops or ties,
  which the bench may not drive. In a probe on a scratch copy with every
  partition clamp held open (the enable of ``u_iso`` tied high) the power,
  mbist and resets runs still passed, because commit reads the upper payload
  only for rows 32 to 63. A clamp held open is therefore found only by the
  four-state partition-off check, which is not part of sign-off.
- While the partition is off, the specification fixes ``scan_out[5:0]`` at
  0 (test mode low) and says nothing of ``scan_out[39:6]``, which show the
  top's chains once they are stitched, or of data outputs whose valid bit
  is low. Only ``scan_out[5:0]`` is checked for a fixed value.
- Single stuck bits are tried in 8 of the 24 register files (lower payload
  2 and 6, upper payload 5 and 7, store data 0/0 and 1/2, both fault-log
  macros). The other 16 are seen to flag a fault only in the run with all
  24 stuck at once, so a fail flag reported on another macro's bit is not
  ruled out for them in the sign-off bench. The four-state BIST bench of the
  gate simulations sticks each of the 24 alone.
- The gate simulation of mbist_faults and of the rail cut was not run. The
  model finds its macro from its instance path, and the instance names of
  the finished netlists of both levels were read to match, but no netlist
  was simulated.
- ``make check-gate`` at 6c64afd ran every four-state, BIST and scan check
  on the RTL of 2f9e301 and on the final netlists of SR52 and UR35, with
  all 10 bad inputs; all pass (figures in the gate README).
- The scan chains are not exercised in RTL, because the RTL ties the
  partition's scan outputs low until the flow stitches them.
- On the top's netlist only the bench runs power, mbist and resets were
  simulated (by ``make check-gate``); the other runs, among them
  exception_rollback, were not. The flush run now takes about 31,000 core
  cycles, which may be long for a netlist of the top.
- The exception and ordering sweeps cover rows 32 to 63 alone. The lower
  rows' set decode is reached by the random traffic of the runs only.
- Each run uses seed 1. Other seeds were not run.
- The full sign-off mutant run with the checks of e8cb907 is
  shehnai_rob_7: it caught 29 of 30 (96.7%) and 19 of 20 (95%), with 30
  and 94 left, as argued above. The partition's run rob_upper_11 read as
  rob_upper_10 (96.7% and 90%).
- The equivalence of top mutant 94 rests on the SQ never offering an entry
  that still holds a store. The bench checks this at every accepted group,
  but no proof covers it.
- The mutant runs took 408 s at the top and 168 s at the partition on four
  threads (920 s and 322 s on two before), so the bench and mutants
  together still exceed ten minutes at the top.
