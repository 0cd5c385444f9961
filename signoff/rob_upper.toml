# ---------------------------------------------------------------------------
# rob_upper.toml   Sign-off configuration of the switched partition
# ---------------------------------------------------------------------------
include = "signoff/rob_upper.limits.toml"
design  = "designs/rob_upper.json"

[files]
synth = "build/flow/rob_upper/synth/rob_upper.v"
def   = "build/flow/rob_upper/finish/rob_upper.def"
gds   = "build/flow/rob_upper/finish/rob_upper.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "full_window"
sdc  = ["constraints/rob_upper_full_window.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/rob_upper_scan_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The partition's share of the commit loop, derived in its constraints, and
# the tester's share of the shift period on the chain ends.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.230]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# The partition is tested where it stands, by the top's bench, whose RTL
# holds the store-data and fault-log register files too.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Logic added by the flow
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by location after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# No feed points are given: the top's VDD_SW and VSS straps land on every
# M7 pin of the partition, so it is fed over its pins, and its 0.5% counts
# from them. The bumps and the straps down to these pins are the top's.
[power]
mode = "full_window"
