# ---------------------------------------------------------------------------
# shehnai_rob_full_window.sdc   Top with both ROB halves powered
# ---------------------------------------------------------------------------
set constraints [file dirname [info script]]

set core_period 833.333
set ctl_period  1666.667
source $constraints/shehnai_rob_clocks.sdc

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# The clamp enable is left free: with it, every partition output is timed
# through an open clamp, and the enable's own paths are timed as well.

# Functional mode: the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

source $constraints/shehnai_rob_ports.sdc
source $constraints/shehnai_rob_resets.sdc
