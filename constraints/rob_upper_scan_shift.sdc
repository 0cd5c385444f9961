# ---------------------------------------------------------------------------
# rob_upper_scan_shift.sdc   Partition shifting its six chains at 100 MHz
# ---------------------------------------------------------------------------
set constraints [file dirname [info script]]

set core_period 10000
source $constraints/rob_upper_clocks.sdc

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift: every scan flop takes its neighbour's output.
set_case_analysis 1 [get_ports scan_en]

# The tester's pins get 30% of the shift period on each side, as at the top.
set scan_input_budget  3000
set scan_output_budget 3000
source $constraints/rob_upper_ports.sdc
