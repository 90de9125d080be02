# ---------------------------------------------------------------------------
# kfp_pred.toml : predictor partition sign-off configuration
# ---------------------------------------------------------------------------
include = "signoff/kfp_pred.limits.toml"
design  = "designs/kfp_pred.json"

[files]
synth = "build/kfp_pred/synth/kfp_pred.v"
def   = "build/kfp_pred/final/final.def"
gds   = "build/kfp_pred/final/kfp_pred.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kfp_pred.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kfp_pred.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# 70% of the period lies outside the partition, 30% inside
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.660]
output_ns = [0.0, 0.660]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# shift mode at 10 ns, with the same share left inside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched after the first placement"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

