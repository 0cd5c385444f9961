# ---------------------------------------------------------------------------
# shehnai_rob_resets.sdc   Reset pins in the functional modes
# ---------------------------------------------------------------------------
# Each reset asserts at any time and reaches only its domain's reset
# synchronizer, whose second stage takes up a release that misses recovery.
# The pins are bounded at one core period of wire and buffering.
set reset_bound 833

# Asynchronous resets: recovery at the first stage is bounded, not clocked.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {core_rst_n ctl_rst_n}]
# Removal at the first stage is absorbed by the second stage.
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]
