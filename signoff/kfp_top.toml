# ---------------------------------------------------------------------------
# kfp_top.toml : top-level sign-off configuration
# ---------------------------------------------------------------------------
include = "signoff/kfp_top.limits.toml"
design  = "design.json"

[files]
synth = "build/kfp_top/synth/kfp_top.v"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kfp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kfp_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# Scan chains are idle in the functional mode and get no outside delay there.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# clocks, resets and test pins
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# shift mode at 10 ns, 30% of it inside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------------
# Hardened partitions
# ---------------------------------------------------------------------------
[[macro]]
name = "kfp_tile"
lef  = "build/kfp_tile/abstract/kfp_tile.lef"
lib  = { slow = "build/kfp_tile/abstract/kfp_tile.SS.lib", typical = "build/kfp_tile/abstract/kfp_tile.TT.lib", fast = "build/kfp_tile/abstract/kfp_tile.FF.lib" }

[[macro]]
name = "kfp_pred"
lef  = "build/kfp_pred/abstract/kfp_pred.lef"
lib  = { slow = "build/kfp_pred/abstract/kfp_pred.SS.lib", typical = "build/kfp_pred/abstract/kfp_pred.TT.lib", fast = "build/kfp_pred/abstract/kfp_pred.FF.lib" }
