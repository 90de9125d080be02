# ---------------------------------------------------------------------------
# kfp_tile.toml : update tile sign-off configuration
# ---------------------------------------------------------------------------
include = "signoff/kfp_tile.limits.toml"
design  = "designs/kfp_tile.json"

[files]
synth = "build/kfp_tile/synth/kfp_tile.v"
def   = "build/kfp_tile/final/final.def"
gds   = "build/kfp_tile/final/kfp_tile.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kfp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kfp_tile.shift.sdc"]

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
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

