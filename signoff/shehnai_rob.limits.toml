# ---------------------------------------------------------------------------
# shehnai_rob.limits.toml   specification limits for the top level
# ---------------------------------------------------------------------------
kind = "block"
kit  = "asap7"
cells = 100000                 # planned size of the top; synthesis may reach 1.5 times it

# ---------------------------------------------------------------------------
# Static IR drop
# ---------------------------------------------------------------------------
# The specification allows 3% per rail at 1.25 times the peak workload, so
# 2.4% at the workload itself. The top takes 1.9% and rob_upper 0.5%, which
# add on VDD_SW.
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_32x46  = 1.0
fakeregfile_64x64  = 1.5
fakeregfile_128x64 = 2.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = ["core_clk"]
modes          = ["full_window", "half_window"]
period_ns      = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["ctl_clk"]
modes          = ["full_window", "half_window"]
period_ns      = 1.666667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
[[timing.port]]
name      = ["disp_*", "cmt_*"]
modes     = ["full_window", "half_window"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["wb_*"]
modes     = ["full_window", "half_window"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ld_*", "st_*"]
modes     = ["full_window", "half_window"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["axi_*"]
modes     = ["full_window", "half_window"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------------------
# Sustained commit rate of the workload run
# ---------------------------------------------------------------------------
[[goal]]
figure = "bench_commit_per_cycle"
min    = 8.0

# ---------------------------------------------------------------------------
# Outline at RTL freeze
# ---------------------------------------------------------------------------
# 62% starting utilization gives an L of 262.656 x 159.840 um (bounding box)
# for the frozen netlist at LQ_DEPTH 51.
[[goal]]
figure = "die_area_um2"
max    = 41983
