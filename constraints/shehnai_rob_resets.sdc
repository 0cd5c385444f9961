# ---------------------------------------------------------------------------
# shehnai_rob_resets.sdc   Reset pins in the functional modes
# ---------------------------------------------------------------------------
# Each reset pin asserts and releases at any time. It enters the first stage
# of its own domain's synchronizer as data, and the synchronized reset that
# leaves the second stage is an ordinary register path, timed with the rest
# of its clock. Each pin is bounded at one period of its own clock of wire
# and buffering on every path.
set reset_bound 833

# Synchronizer and port masks: the first stage takes the pin at any arrival,
# and the masks on each domain's handshakes need only act within a cycle of
# that domain's clock, since the synchronized reset takes two of its edges
# to follow them. The bound replaces the clock check. The control pin's
# masks reach the AXI4-Lite outputs, whose 750 ps output budget leaves 83 ps
# of a core period, so it is given two core periods, the ctl_clk period.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $reset_bound}] -from [get_ports ctl_rst_n]
# A late or early pin is taken at the next edge, so no pin path has a hold check.
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# The core reset pin also closes the partition's clamps, whose 400 loads get
# two cycles from iso_open. Through the clamps it is given the same two
# cycles: commit and BIST take nothing from the partition in that time that
# survives the synchronized reset, which acts at the third edge.
set_max_delay -ignore_clock_latency [expr {2 * $reset_bound}] -from [get_ports core_rst_n] \
  -through [get_pins u_iso.*/B]
