# ---------------------------------------------------------------------------
# kfp_tile.limits.toml : update tile sign-off limits
# ---------------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# ceiling, twice the planned 25,000 cells
cells = 50000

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
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x28  = 0.5

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# fixed at RTL freeze: 169.02 x 146.34 um, sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 24800
