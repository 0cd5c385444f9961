# ---------------------------------------------------------------------------
# shehnai_rob_half_window.sdc   Top with VDD_SW off and the clamps closed
# ---------------------------------------------------------------------------
set constraints [file dirname [info script]]

set core_period 833.333
set ctl_period  1666.667
source $constraints/shehnai_rob_clocks.sdc

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# VDD_SW is off: every clamp's enable is low, so each partition output
# reads 0 and nothing from the partition reaches an always-on register.
set_case_analysis 0 [get_pins {u_iso.*/B u_clamp_scan.*/B}]
# VDD_SW is off: the partition's clock gate is closed, so no path starts or
# ends inside the partition.
set_case_analysis 0 [get_pins u_upper_clock_gate.u_icg/ENA]

source $constraints/shehnai_rob_ports.sdc
source $constraints/shehnai_rob_resets.sdc
