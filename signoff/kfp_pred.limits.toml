# ---------------------------------------------------------------------------
# kfp_pred.limits.toml : predictor partition sign-off limits
# ---------------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# ceiling, twice the planned 20,000 cells
cells = 40000

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
# 1% of the 3% per rail; the top grid takes the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------------------
# SRAM power for the analysis (estimates)
# ---------------------------------------------------------------------------
[power]
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram7_64x256 = 5.0

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# fixed at RTL freeze: 104.76 x 146.34 um, sized for 50% utilization
[[goal]]
figure = "die_area_um2"
max    = 15400
