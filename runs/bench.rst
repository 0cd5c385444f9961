.. ===========================================================================
.. bench.rst   Testbench, mutant and coverage runs of 2e7aab7
.. ===========================================================================

Bench, mutants and coverage at 2e7aab7
======================================

The self-checking bench drives the top through its ports alone and tests the
partition where it stands, as ``shehnai_rob_tb.dut.u_upper``. The mutant,
coverage and gate simulation runs were made on an export of commit 2e7aab7,
whose RTL is the frozen RTL, at the default ``LQ_DEPTH`` of 36 and on two
cores each. The bench runs of section 1 were made on 41df4e5, whose bench and
RTL are those of 2e7aab7. The lock check reads N/A in an export, because no
locked limits lie beside it, and is left to CI.

1. Bench at both levels
-----------------------

All ten runs pass at both levels.

.. code-block:: text

   signoff run signoff/shehnai_rob.toml --only lock,design,bench
   PASS  design       14 of 14 items passed, 48 s
   PASS  bench        14 of 14 items passed, 254 s
   figures: bench_commit_per_cycle=4.8

   signoff run signoff/rob_upper.toml --only lock,design,bench
   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        13 of 13 items passed, 239 s
           note: tested through a level above, as shehnai_rob_tb.dut.u_upper

The table gives the length of each run in core cycles and the exceptions it
raised, as the bench printed them at its end.

========== ======== ========== ========= ============== ========
Run        Cycles   Commits    Exc.      Entry faults   Ordering
========== ======== ========== ========= ============== ========
workload      2,466     11,104         0              0        0
forwarding   14,112      7,768       293              0      292
faults        8,878     10,810        47             47        0
sweep        17,438      1,298        11             11        0
disable       7,020     11,582        51              0        0
power        12,847     27,380       132              0        0
resets        5,585     13,774        29              0        0
flush        30,885     25,071     1,666              0        0
registers     3,516      1,954         0              0        0
mbist        10,993     12,857         2              2        0
========== ======== ========== ========= ============== ========

The ten runs took 8.4 s of simulation together, against the sign-off
command's 40 s, and the top's bench check 254 s with its build.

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

The bench also judges no output before the first clock edge of the
power-on reset. Gate simulation starts every flop at random, and the first
sample, taken before any edge, failed every run of the partition's gate
simulation at cycle 1 (``disp_ready high during core reset``).

3. Mutants
----------

The table compares the sign-off mutant runs before and after these changes.
The draw is the sign-off command's default one at both levels.

============================ ============================ ============================
Draw                         Before                       After (2e7aab7)
============================ ============================ ============================
Top, all modules (85%)       26 of 30, 86.7%              27 of 30, 90.0%
Top, control logic (70%)     18 of 20, 90.0%              20 of 20, 100%
Partition, all modules       22 of 30, 73.3%              29 of 30, 96.7%
Partition, control logic     14 of 20, 70.0%              15 of 20, 75.0%
============================ ============================ ============================

The top's earlier run was made on 08d3aa3, and the partition's on the same
commit in its first full sign-off run. Each count leaves out the mutants that
the command proved equivalent (one at the top in both runs).

.. code-block:: text

   signoff run signoff/shehnai_rob.toml --only mutants
   PASS  mutants      2 of 2 items passed, 920 s
     survivor 14 (all): rtl/iso_clamp.sv:15: u_power_ctl.state[3] stuck at 0 at pin B of u_iso.g_clamp[397].u_and
     survivor 18 (all): rtl/shehnai_rob.sv:553: ... test_mode inverted in 'iso_open | test_mode'
     survivor 30 (all): rtl/lsq_load_queue.sv:370: bit 4 of a constant inverted in 'shown[i] = list_q[i+s];'

   signoff run signoff/rob_upper.toml --only mutants
   PASS  mutants      2 of 2 items passed, 322 s
     survivor 25 (all): rtl/rob_upper.sv:127: 'rst || flush' stuck at 0 as the condition of 'valid_q[r] <= '0;'
     survivors 94, 104, 106, 108, 109 (control): rtl/ram_rob_payload.sv, BIST range and read-range enables

The survivors that remain change nothing that a port can show, for the
reasons below.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Mutant
     - Change
     - Reason no run can catch it
   * - top 14
     - The clamp of partition output bit 397 (BIST fail flag of upper payload
       macro 5) held closed
     - The flag rises only when a BIST compare of that macro fails. The
       register file models never fail, and the bench may not reach inside
       the design to break one.
   * - top 18
     - ``test_mode`` inverted in the partition's scan clamp enable
     - The partition's scan outputs are tied low in the RTL until the flow
       stitches the chains, so ``scan_out[5:0]`` reads 0 whatever the
       enable.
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
   * - partition 94, 104, 109
     - A payload wrapper's BIST range or read-range register held off
     - The wrapper no longer compares. With fault-free models every compare
       passes, so BIST reports a pass either way.
   * - partition 106, 108
     - The read-range register loaded in every cycle instead of on a BIST
       read
     - A BIST address holds for the read and its compare, so the register
       holds the same range when it is used.

4. Coverage
-----------

Line and branch coverage is measured by the sign-off command's own coverage
check over the ten runs.

.. code-block:: text

   signoff run signoff/rob_upper.toml --only coverage
   PASS  coverage     3 of 3 items passed, 273 s
     lines     96.774 % (at least 90), 60 of 62 covered
     branches  96.154 % (at least 90), 25 of 26 covered

   signoff run signoff/shehnai_rob.toml --only coverage
   PASS  coverage     3 of 3 items passed, 324 s
     lines     99.212 % (at least 90), 2014 of 2030 covered
     branches  98.721 % (at least 90), 772 of 782 covered
     note: 3 points in constant functions, or in code that constants switch off, are not counted

The points that the runs do not reach are listed below with the reason.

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
   * - ``ram_fault_log.sv`` 73, ``ram_rob_payload.sv`` 93,
       ``ram_store_data.sv`` 80
     - A failing BIST compare, which needs a faulty macro. The register file
       models have none.

5. Gate simulation of the partition
-----------------------------------

With the reset check moved past the first clock edge, every run passes on
the partition's synthesized netlist and on its finished layout, from three
random starts and from all ones. Before the change all 20 items failed at
cycle 1. The synthesized netlist was that of 19:13 UTC and the layout that
of 20:23 UTC.

.. code-block:: text

   signoff run signoff/rob_upper.toml --only gatesim
   PASS  gatesim      20 of 20 items passed, 287 s

6. Not run or not covered
-------------------------

- No run makes a BIST compare fail, so the fail flags of all 24 wrappers and
  their path through the clamps are untested in RTL simulation. A test needs
  a faulty macro, which only a gate-level run with a changed model can give.
- The scan clamps and chains are not exercised, because the RTL ties the
  partition's scan outputs low until the flow stitches them.
- The top's gate simulation was not run. The flush run now takes about
  31,000 core cycles, which may be long for a netlist of the top.
- The exception and ordering sweeps cover rows 32 to 63 alone. The lower
  rows' set decode is reached by the random traffic of the runs only.
- Each run uses seed 1. Other seeds were not run.
- The mutant runs took 920 s at the top and 322 s at the partition on two
  cores, so the bench and mutants together exceed ten minutes there.
