# ---------------------------------------------------------------------------
# rob_upper_clocks.sdc   Clock, uncertainty and derates of the partition
# ---------------------------------------------------------------------------
# The mode file sets core_period before sourcing this file.

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# The partition's clk pin takes core_clk after the top's clock gate, so the
# clock keeps the top's name.
create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The payload register files come with a typical view only, so they carry
# twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
