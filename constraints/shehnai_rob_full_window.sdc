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

# ---------------------------------------------------------------------------
# Clamp enable
# ---------------------------------------------------------------------------
# iso_open changes only in the close and open steps of the power sequence.
# Then no row from 32 to 63 is allocated or written, the commit head lies in
# rows 0 to 31 and BIST is idle, so no register that takes a clamp output
# uses it at the first edge after the change. The 400 clamp loads make this
# path slow, so it is given two cycles. The clamp_enable_settles assertion in
# shehnai_rob.sv checks the condition in every bench run.
set_multicycle_path -setup 2 -through [get_pins u_iso.*/B]
# Hold stays at the launch edge, as for a one-cycle path.
set_multicycle_path -hold 1 -through [get_pins u_iso.*/B]
