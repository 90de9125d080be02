# ---------------------------------------------------------------------------
# kfp_top_eco.toml : top-level sign-off after the I/O ECO
# ---------------------------------------------------------------------------
include = "signoff/kfp_top.limits.toml"
design  = "design.json"

# The ECO is routed from the base's final database. -D base=..., -D eco=...,
# -D parts=... and -D synth=... point a run at copies of it, of the ECO's
# database, of the partitions' views and of the base's netlist.
[vars]
base  = "build/kfp_top/final"
eco   = "build/kfp_top_eco/final"
parts = "build"
synth = "build/kfp_top/synth/kfp_top.v"

[files]
synth = "$synth"
def   = "$eco/final.def"
gds   = "$eco/kfp_top.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------
[frozen]
start  = "$base/final.def"
keep   = ["ports", "clock_tree", "logic", "outline"]
reason = "the ECO moves the prediction pins and repairs by buffers, sizes and moves only; the clock tree, the registers, the port list and the outline stay as the base has them"

# Cells added, resized and moved: at most 3% of the predictor's 29,075 and
# the top's own 13,995 placed cells in the base of run R26 (43,070, taps,
# fill and partitions aside, counted by the sign-off command as placed
# cells). The change is counted in the same units, fill aside, and no tap or
# partition changes. A cell that is both resized and moved counts in both
# terms, so the sum is an upper bound: in run R16 it gave 1,218 for 945
# distinct cells, 273 of them resized and moved (run R17).
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_resized + cells_moved"
max    = 1292

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# Only the functional budgets change, so shift keeps the base's constraints.
[[mode]]
name = "func"
sdc  = ["constraints/kfp_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kfp_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The locked srs_* and pred_* entries come first and bind, so the two below
# tighten nothing: an SDC with 400 ps on the SRS inputs passed the sdc check.
# The ECO's budgets are held by its own SDC until the limits carry them.

# 45% of the period outside on every SRS port
[[timing.port]]
name      = "srs_*"
modes     = ["func"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# 50% of the period outside on the prediction outputs; pred_tready keeps 40%
[[timing.port]]
name      = "pred_*"
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.472]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Every scan chain starts and ends on a top flop beside its pins, so the
# scan ports take the stream ports' base budget in the functional mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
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
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped for scan flops and stitched after the first placement, between the partitions' chains"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_reg.u_reg_core.xfer_ack", "u_reg.u_reg_side.xfer_req"]
reason = "request and acknowledge of the register port's four-phase handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_reg.u_reg_side.xfer_we", "u_reg.u_reg_side.xfer_addr", "u_reg.u_reg_side.xfer_wdata"]
to     = ["u_reg.u_reg_core.port_we", "u_reg.u_reg_core.port_addr", "u_reg.u_reg_core.port_wdata"]
reason = "held by the register half from before it raises the request until the acknowledge returns; the core half takes them when the synchronised request rises"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_reg.u_reg_core.xfer_rdata"]
to     = ["u_reg.u_reg_side.reg_rdata"]
reason = "held by the core half from before it raises the acknowledge until the request falls; the register half takes it when the synchronised acknowledge rises"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_reg_n"]
to     = ["u_reset.u_sync_core_rst.sync_meta_n", "u_reset.u_sync_core_rst.sync_out_n",
          "u_reset.u_sync_reg_rst.sync_meta_n", "u_reset.u_sync_reg_rst.sync_out_n",
          "u_srs.u_in.u_sync_port.sync_meta_n", "u_srs.u_in.u_sync_port.sync_out_n",
          "u_pred_out.u_sync_port.sync_meta_n", "u_pred_out.u_sync_port.sync_out_n"]
reason = "each reset port clears its synchronisers at once and is released through their two stages"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_reset.u_sync_core_rst.sync_out_n", "u_reset.u_sync_reg_rst.sync_out_n", "u_reset.u_sync_reg_rst_core.sync_out_n"]
reason = "each synchronised reset clears a synchroniser of the other clock, which releases it through two stages of its own"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_reset.u_sync_core_rst_seen.sync_out"]
reason = "the register half's view of the core reset goes back into clk_core through the two-flop synchroniser u_sync_core_rst_back, so that the core half arms only after the register half has seen the core reset end; the core half takes it as a level that it must see low and then high"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n", "rst_reg_n"]
reason = "the asynchronous assertion of each reset, which passes the synchroniser's clear to its output and on to the synchronous resets of its clock's flops and to the masks of srs_tready, pred_tvalid and reg_ack; the release reaches them only from the synchroniser's last stage"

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
lef  = "$parts/kfp_tile/abstract/kfp_tile.lef"
gds  = "$parts/kfp_tile/final/kfp_tile.gds"
lib  = { slow = "$parts/kfp_tile/abstract/kfp_tile.SS.lib", typical = "$parts/kfp_tile/abstract/kfp_tile.TT.lib", fast = "$parts/kfp_tile/abstract/kfp_tile.FF.lib" }

[[macro]]
name = "kfp_pred"
lef  = "$parts/kfp_pred/abstract/kfp_pred.lef"
gds  = "$parts/kfp_pred/final/kfp_pred.gds"
lib  = { slow = "$parts/kfp_pred/abstract/kfp_pred.SS.lib", typical = "$parts/kfp_pred/abstract/kfp_pred.TT.lib", fast = "$parts/kfp_pred/abstract/kfp_pred.FF.lib" }

# ---------------------------------------------------------------------------
# Power sources
# ---------------------------------------------------------------------------
# Bumps with 16 um pads stand on a 25 um grid, VDD and VSS alternating, so
# that each rail's bumps are 50 um apart along rows and columns. On this kit,
# with M9 as thin as it is, that pitch gives about 1.3% of drop at 1.6 W/mm2
# when each bump feeds the straps under its whole pad, against 2.7% for one
# point a bump, so the top's 2% holds with some room.
#
# Rows are at y = 22.5 + 25 r (r = 0 to 5) and columns at x = 12.5 + 25 c
# (c = 0 to 33), and a bump is VDD where r + c is even. The M9 straps of a
# rail are 12.5 um apart, so exactly one lies within 7.2 um of a bump's
# centre, fully under its pad. The bump feeds that strap at the pad's centre
# line and 7 um above and below it. The points below are written by
# scripts/bump_sources.py from the top's power grid, which also checks them
# (--check signoff/kfp_top.toml).
[power]
sources.VDD = [
    ["M9", 9.915, 15.50], ["M9", 9.915, 22.50], ["M9", 9.915, 29.50],
    ["M9", 59.915, 15.50], ["M9", 59.915, 22.50], ["M9", 59.915, 29.50],
    ["M9", 109.915, 15.50], ["M9", 109.915, 22.50], ["M9", 109.915, 29.50],
    ["M9", 159.915, 15.50], ["M9", 159.915, 22.50], ["M9", 159.915, 29.50],
    ["M9", 209.915, 15.50], ["M9", 209.915, 22.50], ["M9", 209.915, 29.50],
    ["M9", 259.915, 15.50], ["M9", 259.915, 22.50], ["M9", 259.915, 29.50],
    ["M9", 309.915, 15.50], ["M9", 309.915, 22.50], ["M9", 309.915, 29.50],
    ["M9", 359.915, 15.50], ["M9", 359.915, 22.50], ["M9", 359.915, 29.50],
    ["M9", 409.915, 15.50], ["M9", 409.915, 22.50], ["M9", 409.915, 29.50],
    ["M9", 459.915, 15.50], ["M9", 459.915, 22.50], ["M9", 459.915, 29.50],
    ["M9", 509.915, 15.50], ["M9", 509.915, 22.50], ["M9", 509.915, 29.50],
    ["M9", 559.915, 15.50], ["M9", 559.915, 22.50], ["M9", 559.915, 29.50],
    ["M9", 609.915, 15.50], ["M9", 609.915, 22.50], ["M9", 609.915, 29.50],
    ["M9", 659.915, 15.50], ["M9", 659.915, 22.50], ["M9", 659.915, 29.50],
    ["M9", 709.915, 15.50], ["M9", 709.915, 22.50], ["M9", 709.915, 29.50],
    ["M9", 759.915, 15.50], ["M9", 759.915, 22.50], ["M9", 759.915, 29.50],
    ["M9", 809.915, 15.50], ["M9", 809.915, 22.50], ["M9", 809.915, 29.50],
    ["M9", 34.915, 40.50], ["M9", 34.915, 47.50], ["M9", 34.915, 54.50],
    ["M9", 84.915, 40.50], ["M9", 84.915, 47.50], ["M9", 84.915, 54.50],
    ["M9", 134.915, 40.50], ["M9", 134.915, 47.50], ["M9", 134.915, 54.50],
    ["M9", 184.915, 40.50], ["M9", 184.915, 47.50], ["M9", 184.915, 54.50],
    ["M9", 234.915, 40.50], ["M9", 234.915, 47.50], ["M9", 234.915, 54.50],
    ["M9", 284.915, 40.50], ["M9", 284.915, 47.50], ["M9", 284.915, 54.50],
    ["M9", 334.915, 40.50], ["M9", 334.915, 47.50], ["M9", 334.915, 54.50],
    ["M9", 384.915, 40.50], ["M9", 384.915, 47.50], ["M9", 384.915, 54.50],
    ["M9", 434.915, 40.50], ["M9", 434.915, 47.50], ["M9", 434.915, 54.50],
    ["M9", 484.915, 40.50], ["M9", 484.915, 47.50], ["M9", 484.915, 54.50],
    ["M9", 534.915, 40.50], ["M9", 534.915, 47.50], ["M9", 534.915, 54.50],
    ["M9", 584.915, 40.50], ["M9", 584.915, 47.50], ["M9", 584.915, 54.50],
    ["M9", 634.915, 40.50], ["M9", 634.915, 47.50], ["M9", 634.915, 54.50],
    ["M9", 684.915, 40.50], ["M9", 684.915, 47.50], ["M9", 684.915, 54.50],
    ["M9", 734.915, 40.50], ["M9", 734.915, 47.50], ["M9", 734.915, 54.50],
    ["M9", 784.915, 40.50], ["M9", 784.915, 47.50], ["M9", 784.915, 54.50],
    ["M9", 834.915, 40.50], ["M9", 834.915, 47.50], ["M9", 834.915, 54.50],
    ["M9", 9.915, 65.50], ["M9", 9.915, 72.50], ["M9", 9.915, 79.50],
    ["M9", 59.915, 65.50], ["M9", 59.915, 72.50], ["M9", 59.915, 79.50],
    ["M9", 109.915, 65.50], ["M9", 109.915, 72.50], ["M9", 109.915, 79.50],
    ["M9", 159.915, 65.50], ["M9", 159.915, 72.50], ["M9", 159.915, 79.50],
    ["M9", 209.915, 65.50], ["M9", 209.915, 72.50], ["M9", 209.915, 79.50],
    ["M9", 259.915, 65.50], ["M9", 259.915, 72.50], ["M9", 259.915, 79.50],
    ["M9", 309.915, 65.50], ["M9", 309.915, 72.50], ["M9", 309.915, 79.50],
    ["M9", 359.915, 65.50], ["M9", 359.915, 72.50], ["M9", 359.915, 79.50],
    ["M9", 409.915, 65.50], ["M9", 409.915, 72.50], ["M9", 409.915, 79.50],
    ["M9", 459.915, 65.50], ["M9", 459.915, 72.50], ["M9", 459.915, 79.50],
    ["M9", 509.915, 65.50], ["M9", 509.915, 72.50], ["M9", 509.915, 79.50],
    ["M9", 559.915, 65.50], ["M9", 559.915, 72.50], ["M9", 559.915, 79.50],
    ["M9", 609.915, 65.50], ["M9", 609.915, 72.50], ["M9", 609.915, 79.50],
    ["M9", 659.915, 65.50], ["M9", 659.915, 72.50], ["M9", 659.915, 79.50],
    ["M9", 709.915, 65.50], ["M9", 709.915, 72.50], ["M9", 709.915, 79.50],
    ["M9", 759.915, 65.50], ["M9", 759.915, 72.50], ["M9", 759.915, 79.50],
    ["M9", 809.915, 65.50], ["M9", 809.915, 72.50], ["M9", 809.915, 79.50],
    ["M9", 34.915, 90.50], ["M9", 34.915, 97.50], ["M9", 34.915, 104.50],
    ["M9", 84.915, 90.50], ["M9", 84.915, 97.50], ["M9", 84.915, 104.50],
    ["M9", 134.915, 90.50], ["M9", 134.915, 97.50], ["M9", 134.915, 104.50],
    ["M9", 184.915, 90.50], ["M9", 184.915, 97.50], ["M9", 184.915, 104.50],
    ["M9", 234.915, 90.50], ["M9", 234.915, 97.50], ["M9", 234.915, 104.50],
    ["M9", 284.915, 90.50], ["M9", 284.915, 97.50], ["M9", 284.915, 104.50],
    ["M9", 334.915, 90.50], ["M9", 334.915, 97.50], ["M9", 334.915, 104.50],
    ["M9", 384.915, 90.50], ["M9", 384.915, 97.50], ["M9", 384.915, 104.50],
    ["M9", 434.915, 90.50], ["M9", 434.915, 97.50], ["M9", 434.915, 104.50],
    ["M9", 484.915, 90.50], ["M9", 484.915, 97.50], ["M9", 484.915, 104.50],
    ["M9", 534.915, 90.50], ["M9", 534.915, 97.50], ["M9", 534.915, 104.50],
    ["M9", 584.915, 90.50], ["M9", 584.915, 97.50], ["M9", 584.915, 104.50],
    ["M9", 634.915, 90.50], ["M9", 634.915, 97.50], ["M9", 634.915, 104.50],
    ["M9", 684.915, 90.50], ["M9", 684.915, 97.50], ["M9", 684.915, 104.50],
    ["M9", 734.915, 90.50], ["M9", 734.915, 97.50], ["M9", 734.915, 104.50],
    ["M9", 784.915, 90.50], ["M9", 784.915, 97.50], ["M9", 784.915, 104.50],
    ["M9", 834.915, 90.50], ["M9", 834.915, 97.50], ["M9", 834.915, 104.50],
    ["M9", 9.915, 115.50], ["M9", 9.915, 122.50], ["M9", 9.915, 129.50],
    ["M9", 59.915, 115.50], ["M9", 59.915, 122.50], ["M9", 59.915, 129.50],
    ["M9", 109.915, 115.50], ["M9", 109.915, 122.50], ["M9", 109.915, 129.50],
    ["M9", 159.915, 115.50], ["M9", 159.915, 122.50], ["M9", 159.915, 129.50],
    ["M9", 209.915, 115.50], ["M9", 209.915, 122.50], ["M9", 209.915, 129.50],
    ["M9", 259.915, 115.50], ["M9", 259.915, 122.50], ["M9", 259.915, 129.50],
    ["M9", 309.915, 115.50], ["M9", 309.915, 122.50], ["M9", 309.915, 129.50],
    ["M9", 359.915, 115.50], ["M9", 359.915, 122.50], ["M9", 359.915, 129.50],
    ["M9", 409.915, 115.50], ["M9", 409.915, 122.50], ["M9", 409.915, 129.50],
    ["M9", 459.915, 115.50], ["M9", 459.915, 122.50], ["M9", 459.915, 129.50],
    ["M9", 509.915, 115.50], ["M9", 509.915, 122.50], ["M9", 509.915, 129.50],
    ["M9", 559.915, 115.50], ["M9", 559.915, 122.50], ["M9", 559.915, 129.50],
    ["M9", 609.915, 115.50], ["M9", 609.915, 122.50], ["M9", 609.915, 129.50],
    ["M9", 659.915, 115.50], ["M9", 659.915, 122.50], ["M9", 659.915, 129.50],
    ["M9", 709.915, 115.50], ["M9", 709.915, 122.50], ["M9", 709.915, 129.50],
    ["M9", 759.915, 115.50], ["M9", 759.915, 122.50], ["M9", 759.915, 129.50],
    ["M9", 809.915, 115.50], ["M9", 809.915, 122.50], ["M9", 809.915, 129.50],
    ["M9", 34.915, 140.50], ["M9", 34.915, 147.50], ["M9", 34.915, 154.50],
    ["M9", 84.915, 140.50], ["M9", 84.915, 147.50], ["M9", 84.915, 154.50],
    ["M9", 134.915, 140.50], ["M9", 134.915, 147.50], ["M9", 134.915, 154.50],
    ["M9", 184.915, 140.50], ["M9", 184.915, 147.50], ["M9", 184.915, 154.50],
    ["M9", 234.915, 140.50], ["M9", 234.915, 147.50], ["M9", 234.915, 154.50],
    ["M9", 284.915, 140.50], ["M9", 284.915, 147.50], ["M9", 284.915, 154.50],
    ["M9", 334.915, 140.50], ["M9", 334.915, 147.50], ["M9", 334.915, 154.50],
    ["M9", 384.915, 140.50], ["M9", 384.915, 147.50], ["M9", 384.915, 154.50],
    ["M9", 434.915, 140.50], ["M9", 434.915, 147.50], ["M9", 434.915, 154.50],
    ["M9", 484.915, 140.50], ["M9", 484.915, 147.50], ["M9", 484.915, 154.50],
    ["M9", 534.915, 140.50], ["M9", 534.915, 147.50], ["M9", 534.915, 154.50],
    ["M9", 584.915, 140.50], ["M9", 584.915, 147.50], ["M9", 584.915, 154.50],
    ["M9", 634.915, 140.50], ["M9", 634.915, 147.50], ["M9", 634.915, 154.50],
    ["M9", 684.915, 140.50], ["M9", 684.915, 147.50], ["M9", 684.915, 154.50],
    ["M9", 734.915, 140.50], ["M9", 734.915, 147.50], ["M9", 734.915, 154.50],
    ["M9", 784.915, 140.50], ["M9", 784.915, 147.50], ["M9", 784.915, 154.50],
    ["M9", 834.915, 140.50], ["M9", 834.915, 147.50], ["M9", 834.915, 154.50],
]
sources.VSS = [
    ["M9", 41.165, 15.50], ["M9", 41.165, 22.50], ["M9", 41.165, 29.50],
    ["M9", 91.165, 15.50], ["M9", 91.165, 22.50], ["M9", 91.165, 29.50],
    ["M9", 141.165, 15.50], ["M9", 141.165, 22.50], ["M9", 141.165, 29.50],
    ["M9", 191.165, 15.50], ["M9", 191.165, 22.50], ["M9", 191.165, 29.50],
    ["M9", 241.165, 15.50], ["M9", 241.165, 22.50], ["M9", 241.165, 29.50],
    ["M9", 291.165, 15.50], ["M9", 291.165, 22.50], ["M9", 291.165, 29.50],
    ["M9", 341.165, 15.50], ["M9", 341.165, 22.50], ["M9", 341.165, 29.50],
    ["M9", 391.165, 15.50], ["M9", 391.165, 22.50], ["M9", 391.165, 29.50],
    ["M9", 441.165, 15.50], ["M9", 441.165, 22.50], ["M9", 441.165, 29.50],
    ["M9", 491.165, 15.50], ["M9", 491.165, 22.50], ["M9", 491.165, 29.50],
    ["M9", 541.165, 15.50], ["M9", 541.165, 22.50], ["M9", 541.165, 29.50],
    ["M9", 591.165, 15.50], ["M9", 591.165, 22.50], ["M9", 591.165, 29.50],
    ["M9", 641.165, 15.50], ["M9", 641.165, 22.50], ["M9", 641.165, 29.50],
    ["M9", 691.165, 15.50], ["M9", 691.165, 22.50], ["M9", 691.165, 29.50],
    ["M9", 741.165, 15.50], ["M9", 741.165, 22.50], ["M9", 741.165, 29.50],
    ["M9", 791.165, 15.50], ["M9", 791.165, 22.50], ["M9", 791.165, 29.50],
    ["M9", 841.165, 15.50], ["M9", 841.165, 22.50], ["M9", 841.165, 29.50],
    ["M9", 16.165, 40.50], ["M9", 16.165, 47.50], ["M9", 16.165, 54.50],
    ["M9", 66.165, 40.50], ["M9", 66.165, 47.50], ["M9", 66.165, 54.50],
    ["M9", 116.165, 40.50], ["M9", 116.165, 47.50], ["M9", 116.165, 54.50],
    ["M9", 166.165, 40.50], ["M9", 166.165, 47.50], ["M9", 166.165, 54.50],
    ["M9", 216.165, 40.50], ["M9", 216.165, 47.50], ["M9", 216.165, 54.50],
    ["M9", 266.165, 40.50], ["M9", 266.165, 47.50], ["M9", 266.165, 54.50],
    ["M9", 316.165, 40.50], ["M9", 316.165, 47.50], ["M9", 316.165, 54.50],
    ["M9", 366.165, 40.50], ["M9", 366.165, 47.50], ["M9", 366.165, 54.50],
    ["M9", 416.165, 40.50], ["M9", 416.165, 47.50], ["M9", 416.165, 54.50],
    ["M9", 466.165, 40.50], ["M9", 466.165, 47.50], ["M9", 466.165, 54.50],
    ["M9", 516.165, 40.50], ["M9", 516.165, 47.50], ["M9", 516.165, 54.50],
    ["M9", 566.165, 40.50], ["M9", 566.165, 47.50], ["M9", 566.165, 54.50],
    ["M9", 616.165, 40.50], ["M9", 616.165, 47.50], ["M9", 616.165, 54.50],
    ["M9", 666.165, 40.50], ["M9", 666.165, 47.50], ["M9", 666.165, 54.50],
    ["M9", 716.165, 40.50], ["M9", 716.165, 47.50], ["M9", 716.165, 54.50],
    ["M9", 766.165, 40.50], ["M9", 766.165, 47.50], ["M9", 766.165, 54.50],
    ["M9", 816.165, 40.50], ["M9", 816.165, 47.50], ["M9", 816.165, 54.50],
    ["M9", 41.165, 65.50], ["M9", 41.165, 72.50], ["M9", 41.165, 79.50],
    ["M9", 91.165, 65.50], ["M9", 91.165, 72.50], ["M9", 91.165, 79.50],
    ["M9", 141.165, 65.50], ["M9", 141.165, 72.50], ["M9", 141.165, 79.50],
    ["M9", 191.165, 65.50], ["M9", 191.165, 72.50], ["M9", 191.165, 79.50],
    ["M9", 241.165, 65.50], ["M9", 241.165, 72.50], ["M9", 241.165, 79.50],
    ["M9", 291.165, 65.50], ["M9", 291.165, 72.50], ["M9", 291.165, 79.50],
    ["M9", 341.165, 65.50], ["M9", 341.165, 72.50], ["M9", 341.165, 79.50],
    ["M9", 391.165, 65.50], ["M9", 391.165, 72.50], ["M9", 391.165, 79.50],
    ["M9", 441.165, 65.50], ["M9", 441.165, 72.50], ["M9", 441.165, 79.50],
    ["M9", 491.165, 65.50], ["M9", 491.165, 72.50], ["M9", 491.165, 79.50],
    ["M9", 541.165, 65.50], ["M9", 541.165, 72.50], ["M9", 541.165, 79.50],
    ["M9", 591.165, 65.50], ["M9", 591.165, 72.50], ["M9", 591.165, 79.50],
    ["M9", 641.165, 65.50], ["M9", 641.165, 72.50], ["M9", 641.165, 79.50],
    ["M9", 691.165, 65.50], ["M9", 691.165, 72.50], ["M9", 691.165, 79.50],
    ["M9", 741.165, 65.50], ["M9", 741.165, 72.50], ["M9", 741.165, 79.50],
    ["M9", 791.165, 65.50], ["M9", 791.165, 72.50], ["M9", 791.165, 79.50],
    ["M9", 841.165, 65.50], ["M9", 841.165, 72.50], ["M9", 841.165, 79.50],
    ["M9", 16.165, 90.50], ["M9", 16.165, 97.50], ["M9", 16.165, 104.50],
    ["M9", 66.165, 90.50], ["M9", 66.165, 97.50], ["M9", 66.165, 104.50],
    ["M9", 116.165, 90.50], ["M9", 116.165, 97.50], ["M9", 116.165, 104.50],
    ["M9", 166.165, 90.50], ["M9", 166.165, 97.50], ["M9", 166.165, 104.50],
    ["M9", 216.165, 90.50], ["M9", 216.165, 97.50], ["M9", 216.165, 104.50],
    ["M9", 266.165, 90.50], ["M9", 266.165, 97.50], ["M9", 266.165, 104.50],
    ["M9", 316.165, 90.50], ["M9", 316.165, 97.50], ["M9", 316.165, 104.50],
    ["M9", 366.165, 90.50], ["M9", 366.165, 97.50], ["M9", 366.165, 104.50],
    ["M9", 416.165, 90.50], ["M9", 416.165, 97.50], ["M9", 416.165, 104.50],
    ["M9", 466.165, 90.50], ["M9", 466.165, 97.50], ["M9", 466.165, 104.50],
    ["M9", 516.165, 90.50], ["M9", 516.165, 97.50], ["M9", 516.165, 104.50],
    ["M9", 566.165, 90.50], ["M9", 566.165, 97.50], ["M9", 566.165, 104.50],
    ["M9", 616.165, 90.50], ["M9", 616.165, 97.50], ["M9", 616.165, 104.50],
    ["M9", 666.165, 90.50], ["M9", 666.165, 97.50], ["M9", 666.165, 104.50],
    ["M9", 716.165, 90.50], ["M9", 716.165, 97.50], ["M9", 716.165, 104.50],
    ["M9", 766.165, 90.50], ["M9", 766.165, 97.50], ["M9", 766.165, 104.50],
    ["M9", 816.165, 90.50], ["M9", 816.165, 97.50], ["M9", 816.165, 104.50],
    ["M9", 41.165, 115.50], ["M9", 41.165, 122.50], ["M9", 41.165, 129.50],
    ["M9", 91.165, 115.50], ["M9", 91.165, 122.50], ["M9", 91.165, 129.50],
    ["M9", 141.165, 115.50], ["M9", 141.165, 122.50], ["M9", 141.165, 129.50],
    ["M9", 191.165, 115.50], ["M9", 191.165, 122.50], ["M9", 191.165, 129.50],
    ["M9", 241.165, 115.50], ["M9", 241.165, 122.50], ["M9", 241.165, 129.50],
    ["M9", 291.165, 115.50], ["M9", 291.165, 122.50], ["M9", 291.165, 129.50],
    ["M9", 341.165, 115.50], ["M9", 341.165, 122.50], ["M9", 341.165, 129.50],
    ["M9", 391.165, 115.50], ["M9", 391.165, 122.50], ["M9", 391.165, 129.50],
    ["M9", 441.165, 115.50], ["M9", 441.165, 122.50], ["M9", 441.165, 129.50],
    ["M9", 491.165, 115.50], ["M9", 491.165, 122.50], ["M9", 491.165, 129.50],
    ["M9", 541.165, 115.50], ["M9", 541.165, 122.50], ["M9", 541.165, 129.50],
    ["M9", 591.165, 115.50], ["M9", 591.165, 122.50], ["M9", 591.165, 129.50],
    ["M9", 641.165, 115.50], ["M9", 641.165, 122.50], ["M9", 641.165, 129.50],
    ["M9", 691.165, 115.50], ["M9", 691.165, 122.50], ["M9", 691.165, 129.50],
    ["M9", 741.165, 115.50], ["M9", 741.165, 122.50], ["M9", 741.165, 129.50],
    ["M9", 791.165, 115.50], ["M9", 791.165, 122.50], ["M9", 791.165, 129.50],
    ["M9", 841.165, 115.50], ["M9", 841.165, 122.50], ["M9", 841.165, 129.50],
    ["M9", 16.165, 140.50], ["M9", 16.165, 147.50], ["M9", 16.165, 154.50],
    ["M9", 66.165, 140.50], ["M9", 66.165, 147.50], ["M9", 66.165, 154.50],
    ["M9", 116.165, 140.50], ["M9", 116.165, 147.50], ["M9", 116.165, 154.50],
    ["M9", 166.165, 140.50], ["M9", 166.165, 147.50], ["M9", 166.165, 154.50],
    ["M9", 216.165, 140.50], ["M9", 216.165, 147.50], ["M9", 216.165, 154.50],
    ["M9", 266.165, 140.50], ["M9", 266.165, 147.50], ["M9", 266.165, 154.50],
    ["M9", 316.165, 140.50], ["M9", 316.165, 147.50], ["M9", 316.165, 154.50],
    ["M9", 366.165, 140.50], ["M9", 366.165, 147.50], ["M9", 366.165, 154.50],
    ["M9", 416.165, 140.50], ["M9", 416.165, 147.50], ["M9", 416.165, 154.50],
    ["M9", 466.165, 140.50], ["M9", 466.165, 147.50], ["M9", 466.165, 154.50],
    ["M9", 516.165, 140.50], ["M9", 516.165, 147.50], ["M9", 516.165, 154.50],
    ["M9", 566.165, 140.50], ["M9", 566.165, 147.50], ["M9", 566.165, 154.50],
    ["M9", 616.165, 140.50], ["M9", 616.165, 147.50], ["M9", 616.165, 154.50],
    ["M9", 666.165, 140.50], ["M9", 666.165, 147.50], ["M9", 666.165, 154.50],
    ["M9", 716.165, 140.50], ["M9", 716.165, 147.50], ["M9", 716.165, 154.50],
    ["M9", 766.165, 140.50], ["M9", 766.165, 147.50], ["M9", 766.165, 154.50],
    ["M9", 816.165, 140.50], ["M9", 816.165, 147.50], ["M9", 816.165, 154.50],
]
