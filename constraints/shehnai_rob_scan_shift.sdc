# ---------------------------------------------------------------------------
# shehnai_rob_scan_shift.sdc   Top shifting every scan chain at 100 MHz
# ---------------------------------------------------------------------------
set constraints [file dirname [info script]]

set core_period 10000
set ctl_period  10000
source $constraints/shehnai_rob_clocks.sdc

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift: every scan flop takes its neighbour's output.
set_case_analysis 1 [get_ports scan_en]
# Shift: clock gates pass every edge and the partition's scan outputs pass
# their clamps.
set_case_analysis 1 [get_ports test_mode]

source $constraints/shehnai_rob_ports.sdc

# In test the reset pins bypass their synchronizers and drive the functional
# resets directly, so the tester clocks them like the scan inputs.
budget_ports $core_reference 3000 {core_rst_n}
budget_ports $ctl_reference  3000 {ctl_rst_n}

# The core reset pin raises pwr_sw_ack through its port mask. In shift the
# pin is a tester input 3 ns after the clock and no power controller
# answers the acknowledgement, so the pin's path to it is timed only in the
# functional modes, where the reset bound holds it to one core period.
set_false_path -from [get_ports core_rst_n] -to [get_ports pwr_sw_ack]
