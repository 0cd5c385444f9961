# ---------------------------------------------------------------------------
# rob_upper_ports.sdc   Port budgets of the partition
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Budget
# ---------------------------------------------------------------------------
# Every partition pin lies on a path between top registers and partition
# registers, and the tightest of these is the commit loop: the top's head
# pointer selects a row here, and its status returns through the clamps to
# the retire count, head advance and free mask in the same cycle. The
# partition's pair of budgets is taken from that loop.
#
#   Commit loop at 833.3 ps                              ps
#   setup uncertainty                                    25
#   launch clock to output (60) and capture setup (25)   85
#   logic and wire as planned                           550
#   left for derates and skew                           173
#
# The 550 ps of logic and wire divide into three segments, and the spare
# 173 ps is shared in proportion to them (factor 723 / 550 = 1.315).
#
#   Segment                                          planned   shared
#   head register to row select pin (fanout, 90 um)     130      171
#   row select pin to status pin (32 rows, 24 bits)     170      224
#   status pin to head and free mask (clamp, 90 um,
#   retire count, head advance)                         250      329
#
# Input delay is clock to output plus the first segment, 60 + 171 = 231,
# taken as 230 ps. Output delay is the last segment plus setup, 329 + 25 =
# 354, taken as 355 ps. The partition keeps 833 - 25 - 230 - 355 = 223 ps
# for a path from pin to pin, and 453 ps from its registers to a pin.
set input_budget  230
set output_budget 355

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival core_clk]

proc budget_ports {reference input_budget output_budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -min 0             $inputs
        set_input_delay  {*}$reference -max $input_budget $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -min 0              $outputs
        set_output_delay {*}$reference -max $output_budget $outputs
    }
}

# Functional pins, the test controls aside, which the mode holds
set functional_inputs  [get_ports * -filter {direction == input && name != clk && name != scan_en && name !~ scan_in*}]
set functional_outputs [get_ports * -filter {direction == output && name !~ scan_out*}]
budget_ports $reference $input_budget $output_budget $functional_inputs $functional_outputs

# Scan chains
budget_ports $reference $scan_input_budget $scan_output_budget [get_ports scan_in*] [get_ports scan_out*]
