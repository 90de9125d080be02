# ---------------------------------------------------------------------------
# kfp_pred.tcl : predictor layout settings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set utilisation     0.50
set die_height      146.34

# The outline was fixed at RTL freeze, and the specification's limits hold
# it there, so a larger netlist fills the same die.
set frozen_die_width 104.76
set core_margin     0.54
set tap_distance    20

# Macros: instance, edge, end along that edge, side that holds the pins
set macro_plan {
    u_sram_out0  south   west    east
    u_sram_out1  south   east    west
    u_sram_beam  centre  centre  west
}
set macro_halo      1.08
set hold_buffers    5
set hold_buffer     BUFx2_ASAP7_75t_L
set halo_density    0.6
set pin_halo_least  2.16

# Pins: ports, edge, span as shares of the edge's longest stretch clear of macros
set pin_plan {
    {ret1_*}                                                    left    0.25 1.00
    {ret2_*}                                                    right   0.25 1.00
    {ret0_*}                                                    top     0.00 0.50
    {ret3_*}                                                    top     0.50 1.00
    {cfg_* symbols_per_slot* clk_core rst_n scan_en test_mode}  bottom  0.00 0.32
    {out_*}                                                     bottom  0.32 0.85
    {scan_in* scan_out*}                                        bottom  0.85 1.00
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
set place_density   0.60

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The D pin of each return holding register is shared by the load enable
# from ret<t>_valid, the latest path in the partition, and by the data bit,
# which needs hold delay. The nets into those pins are kept from repair, so
# that the hold delay is put on the data bit alone.
set repair_kept_pins {u_return.hold_*/D}

# The south inputs below reach their registers over 50 um of wire on average
# and up to 180 um, against 10 um for the returns. A global route puts up to
# 10 ps more delay on such a wire than extraction finds, so their registers
# are repaired for hold against 18 ps of clock uncertainty (8 ps of the
# constraints and 10 ps for the wire).
set far_input_ports       {cfg_* symbols_per_slot* scan_in*}
set far_input_uncertainty 18
