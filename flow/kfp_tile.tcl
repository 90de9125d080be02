# ---------------------------------------------------------------------------
# kfp_tile.tcl : update tile layout settings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set utilisation     0.52
set die_height      146.34

# The outline was fixed at RTL freeze, and the specification's limits hold
# it there, so a larger netlist fills the same die.
set frozen_die_width 169.02
set core_margin     0.54
set tap_distance    20

# Macros: instance, edge, end along that edge, side that holds the pins. The
# parameter SRAM sits in the south-west corner beside the configuration pins,
# where the configuration slave that writes it is placed.
set macro_plan {
    u_sram_a    west    north   east
    u_sram_b    north   middle  west
    u_sram_c    east    south   west
    u_sram_par  west    south   east
}
set macro_halo      1.08
set hold_buffers    5
set hold_buffer     BUFx2_ASAP7_75t_L
set halo_density    0.6
set pin_halo_least  2.16

# Pins: ports, edge, span as shares of the edge's longest stretch clear of macros
set pin_plan {
    {ret_*}                                                     right   0.00 1.00
    {cfg_*}                                                     bottom  0.00 0.35
    {obs_*}                                                     bottom  0.35 0.75
    {clk_core rst_n scan_en test_mode scan_in* scan_out*}       bottom  0.75 1.00
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width      0.018
set strap_pitch     5.40
set m5_width        0.12
set m6_width        0.288
set sram_m5_pitch   2.70

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains     16

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set signal_layers   M2-M6
set clock_layers    M4-M6
set place_density   0.62
