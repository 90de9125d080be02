# ---------------------------------------------------------------------------
# kfp_top.limits.toml : top-level sign-off limits
# ---------------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# ceiling, twice the planned 9,000 cells of the top's own logic
cells = 18000

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
# 2% of the 3% per rail; each partition takes the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
[[timing.port]]
name      = "srs_*"
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "pred_*"
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------------------
# Throughput and latency
# ---------------------------------------------------------------------------
# three SRS symbols of 256 tracks in a 0.5 ms slot at 1.06 GHz
[[goal]]
figure = "bench_symbol_cycles"
max    = 176666

# last SRS beat to last predicted coefficient: 1,900 cycles at FOLD 1 and 2,
# 2,550 at FOLD 3; the product term is 0, 0 and 650 for FOLD 1, 2 and 3
[[goal]]
figure = "track_latency_over_cycles"
value  = "bench_track_latency_cycles - 1900 - 325 * (bench_fold - 1) * (bench_fold - 2)"
max    = 0

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# fixed at RTL freeze: 852.77 x 170.10 um, 5:1, with 12 um channels
[[goal]]
figure = "die_area_um2"
max    = 145500
