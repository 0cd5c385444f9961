# ---------------------------------------------------------------------------
# shehnai_rob_ports.sdc   Port budgets of the top, by interface
# ---------------------------------------------------------------------------
# Sourced after the clocks and the mode's case analysis, as the budgets are
# taken from the registers' mean clock arrival once the tree is built.

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ctl_reference  [at_mean_arrival ctl_clk]

proc budget_ports {reference budget ports} {
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -min 0       $inputs
        set_input_delay  {*}$reference -max $budget $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -min 0       $outputs
        set_output_delay {*}$reference -max $budget $outputs
    }
}

# Dispatch and commit, north edge
budget_ports $core_reference 330 {disp_* cmt_*}

# Writeback, notch edges
budget_ports $core_reference 375 {wb_*}

# Load and store pipes, south edge
budget_ports $core_reference 415 {ld_* st_*}

# AXI4-Lite slave, west edge
budget_ports $ctl_reference  750 {axi_*}

# ---------------------------------------------------------------------------
# Scan, west edge
# ---------------------------------------------------------------------------
# The tester's pins get 30% of the period on each side, which leaves 40% for
# the wire between the west edge and the chain ends anywhere in the block.
# Chains 6 and 7 hold ctl_clk flops, the rest core_clk flops.
set core_chains {}
set ctl_chains  {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain == 6 || $chain == 7} {
        lappend ctl_chains scan_in\[$chain\] scan_out\[$chain\]
    } else {
        lappend core_chains scan_in\[$chain\] scan_out\[$chain\]
    }
}
budget_ports $core_reference [expr {0.3 * $core_period}] $core_chains
budget_ports $ctl_reference  [expr {0.3 * $ctl_period}]  $ctl_chains

# ---------------------------------------------------------------------------
# Power handshake, west edge
# ---------------------------------------------------------------------------
# Both pins run between a synchronizer and the chip's power controller, with
# no clock in common, so each is bounded at one core period of wire and
# buffering, in every mode.
set handshake_bound 833

# pwr_sw_req enters a two-stage synchronizer from the power controller.
# The zero input delay only starts the path in the timer; the bound below
# replaces its clock check.
set_input_delay 0 -clock core_clk [get_ports pwr_sw_req]
set_max_delay -ignore_clock_latency $handshake_bound -from [get_ports pwr_sw_req]
# The synchronizer takes the request at any arrival, so it has no hold check.
set_false_path -hold -from [get_ports pwr_sw_req]

# pwr_sw_ack leaves a core_clk flop for the controller's own synchronizer,
# and the core reset pin's mask.
set_max_delay -ignore_clock_latency $handshake_bound -to [get_ports pwr_sw_ack]
# The controller's synchronizer takes the answer at any arrival.
set_false_path -hold -to [get_ports pwr_sw_ack]
