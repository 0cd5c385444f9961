# ---------------------------------------------------------------------------
# shehnai_rob_resets.sdc   Reset pins in the functional modes
# ---------------------------------------------------------------------------
# Each reset asserts at any time and reaches only its domain's reset
# synchronizer, whose second stage takes up a release that misses recovery.
# The pins are bounded at one core period of wire and buffering.
set reset_bound 833

# Asynchronous resets: recovery at the synchronizer is bounded, not clocked.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {core_rst_n ctl_rst_n}]
# Removal at the first stage is absorbed by the second stage.
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# An asserted reset leaves the synchronizer at once and is held for many
# cycles, so only its release, launched by the clock, is timed onward.
set_disable_timing -from RESETN -to QN [get_cells {u_core_reset.u_first u_ctl_reset.u_first}]
# The second stage is set by the same pin, and likewise only its release is timed.
set_disable_timing -from SETN -to QN [get_cells {u_core_reset.u_second u_ctl_reset.u_second}]
