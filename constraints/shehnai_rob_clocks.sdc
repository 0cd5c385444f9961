# ---------------------------------------------------------------------------
# shehnai_rob_clocks.sdc   Clocks, uncertainty and derates of the top
# ---------------------------------------------------------------------------
# The mode file sets core_period and ctl_period before sourcing this file.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The chip divides ctl_clk from core_clk and aligns their edges at the pins.
# Both are created here with no clock groups, so every path between them is
# timed at the core period, the nearest pair of edges.
create_clock -name ctl_clk  -period $ctl_period  [get_ports ctl_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's register files come with a typical view only, so they carry
# twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]
