# ---------------------------------------------------------------------------
# shehnai_rob.toml   Sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = ["signoff/shehnai_rob.limits.toml", "signoff/shehnai_rob.bumps.toml"]
design  = "design.json"

# The timing audit of the half window at SS ran past the 60 minutes that the
# default patience gives (run shehnai_rob_2), so every time-out is doubled.
patience = 6

# ctl_clk is divided from core_clk by the chip and edge-aligned to it.
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/flow/shehnai_rob/synth/shehnai_rob.v"
def   = "build/flow/shehnai_rob/finish/shehnai_rob.def"
gds   = "build/flow/shehnai_rob/finish/shehnai_rob.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "full_window"
sdc  = ["constraints/shehnai_rob_full_window.sdc"]

[[mode]]
name = "half_window"
sdc  = ["constraints/shehnai_rob_half_window.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/shehnai_rob_scan_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the test pins, and all budgets in scan shift
# ---------------------------------------------------------------------------
# The tester's scan pins take 30% of their clock's period, and in shift the
# resets too. The functional ports keep their budgets at the shift period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["full_window", "half_window"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "core_rst_n", "ctl_rst_n"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["disp_*", "cmt_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["wb_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["ld_*", "st_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name      = ["axi_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# The routed partition's hand-off views, from which the top is routed.
[[macro]]
name = "rob_upper"
lef  = "build/flow/rob_upper/handoff/rob_upper.lef"
gds  = "build/flow/rob_upper/finish/rob_upper.gds"
lib  = { slow = "build/flow/rob_upper/handoff/rob_upper_slow.lib", typical = "build/flow/rob_upper/handoff/rob_upper_typical.lib", fast = "build/flow/rob_upper/handoff/rob_upper_fast.lib" }

# ---------------------------------------------------------------------------
# Logic added by the flow
# ---------------------------------------------------------------------------
# Only scan is added. The clamps are the RTL's own cells and are compared
# and proved like the rest of it.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by location after global placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
# Every access to the register map completes, so both responses are OKAY.
[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "the slave answers every write and read with OKAY, unmapped and read-only addresses included"

# The registers are 32-bit words, so the byte offset within one is ignored.
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "address bits 1:0 select a byte within a 32-bit register, and every access is a whole word"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["pwr_sw_req"]
reason = "the chip's power controller drives the request with no clock, and a two-stage synchronizer takes it"

# Each reset pin enters its own domain's synchronizer as data, so that the
# synchronized reset asserts and releases two edges after the pin. The pin
# also masks its own domain's handshakes until that reset has acted; those
# paths are bounded in constraints/shehnai_rob_resets.sdc.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n"]
to     = ["u_core_reset.u_first", "u_ctl_reset.u_first"]
reason = "each reset pin is the data of the first stage of a two-stage synchronizer in its own domain, and only the second stage drives the domain's reset"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
reason = "the pin masks every valid input and valid output of the core domain, closes the partition's clamps and raises pwr_sw_ack until the synchronized reset ends, and core_rst_seen in ctl_regs takes it to hold the AXI4-Lite readies; a core register that takes a mask at the edge of the pin's assertion is reset two edges later, and core_rst_seen settles for a ctl_clk cycle before any register reads it; in scan shift the pin drives every core reset through the bypass, timed as a scan input"

[[crossing]]
scheme = "other"
from   = ["ctl_rst_n"]
reason = "the pin masks the AXI4-Lite readies and valids until the synchronized reset ends; only the three channel-full flags take it, their data registers load without it, and every ctl_clk register is reset two edges later; in scan shift the pin drives every control reset through the bypass, timed as a scan input"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The feed points lie under the flow's bumps, 50 um apart for each rail and
# VDD_SW only over the partition, in signoff/shehnai_rob.bumps.toml.
[power]
mode = "full_window"
