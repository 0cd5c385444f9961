# ---------------------------------------------------------------------------
# rob_upper_full_window.sdc   Partition powered and clocked
# ---------------------------------------------------------------------------
set constraints [file dirname [info script]]

set core_period 833.333
source $constraints/rob_upper_clocks.sdc

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

# The chain ends are partition pins like any other here.
set scan_input_budget  230
set scan_output_budget 355
source $constraints/rob_upper_ports.sdc
