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
