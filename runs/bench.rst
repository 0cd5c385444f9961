.. ===========================================================================
.. bench.rst   Testbench, mutant and early constraint runs of ef4ece5
.. ===========================================================================

Bench, mutants and early checks at ef4ece5
==========================================

These runs were made from a clean clone of commit ef4ece5 with an empty
home folder, as CI makes them (``make ci``), at the RTL's default
``LQ_DEPTH`` of 36. The mutant run was made from an export of the same
commit.

1. Bench at both levels
-----------------------

All ten runs of the top's bench pass at both levels. The partition is tested
where it stands, as ``shehnai_rob_tb.dut.u_upper``.

.. code-block:: text

   signoff run signoff/shehnai_rob.toml --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        14 of 14 items passed, 194 s
   figures: bench_commit_per_cycle=4.8

   signoff run signoff/rob_upper.toml --only lock,design,bench
   PASS  bench        13 of 13 items passed, 159 s
           note: tested through a level above, as shehnai_rob_tb.dut.u_upper

The sustained workload commits 4.8 micro-ops a cycle at this depth, against
the specification's 8.0. The same bench reads 8.0 at a depth of 72 (RTL of
a0788e1). The miss is listed in ``signoff/pending`` and explained in the
load-queue depth record.

2. Mutants
----------

The bench catches enough of the drawn mutants to pass both bars. Six
survivors remain and need better tests.

.. code-block:: text

   signoff run signoff/shehnai_rob.toml --only mutants
   PASS  mutants      2 of 2 items passed, 367 s
     survivor 14 (all): rtl/iso_clamp.sv:15: u_power_ctl.state[3] stuck at 0 at pin B of u_iso.g_clamp[397].u_and
     survivor 18 (all): rtl/shehnai_rob.sv:536: test_mode inverted in 'iso_open | test_mode'
     survivor 25 (all): rtl/lsq_store_queue.sv:1056: rank_bound[37] inverted in 'alloc_bound[k] | rank_bound[n]'
     survivor 30 (all): rtl/lsq_load_queue.sv:369: bit 4 of a constant inverted in 'shown[i] = list_q[i+s];'
     survivor 91 (control): rtl/power_ctl.sv:100: state[3] stuck at 1 in 'state_next = OPEN;'
     survivor 94 (control): rtl/ctl_regs.sv:354: local_write inverted as the condition of the threshold write

Survivors 14, 18 and 91 act on the clamp enable and scan clamps, which a
two-state run with VDD_SW on does not observe. Survivor 94 shows that no run
writes the intermittent threshold through the path that the core side
takes. Survivors 25 and 30 are in the LSQ's allocation bounds and offer
list.

3. Early constraint checks on the placed levels
-----------------------------------------------

.. code-block:: text

   signoff run signoff/rob_upper.toml --early build/flow/rob_upper/place/rob_upper.def
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL rob_upper (not signed off): 5 passed

The top's first early run failed only on a pending row for the store
queue's clock gates, which no longer fail, so the row was removed. The run
again without it:

.. code-block:: text

   signoff run signoff/shehnai_rob.toml --early build/flow/shehnai_rob/place/shehnai_rob.def
   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  16 of 16 items passed
           note: there is no Liberty yet for rob_upper (build/flow/rob_upper/handoff/rob_upper_slow.lib),
           so its paths, unconstrained endpoints and unclocked registers were not judged
   PASS  sdc          30 of 30 items passed
   SIGNOFF PARTIAL shehnai_rob (not signed off): 5 passed

The partition's Liberty comes from the routed hand-off, which CI does not
build yet, so paths into ``rob_upper`` were not judged here.

4. Not run
----------

Coverage, gate-level simulation, equivalence and every layout and timing
check of the full sign-off were not run on this commit.
