# ---------------------------------------------------------------------------
# rob_upper.limits.toml   specification limits for the VDD_SW partition
# ---------------------------------------------------------------------------
kind = "block"
kit  = "asap7"
cells = 12000                  # planned size of the partition; synthesis may reach 1.5 times it

# ---------------------------------------------------------------------------
# Static IR drop
# ---------------------------------------------------------------------------
# rob_upper takes 0.5% of the 2.4% that VDD_SW may drop at the peak workload.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_32x46 = 1.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = ["core_clk"]
modes          = ["full_window"]
period_ns      = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]
