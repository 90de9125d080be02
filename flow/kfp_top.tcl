# ---------------------------------------------------------------------------
# kfp_top.tcl : top-level layout settings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set channel         12.0
set core_margin     0.54
set tap_distance    20
set partition_halo  1.08
set pin_escape      3.0

# Partitions west to east, with the orientation that turns each tile's
# return pins towards the predictor
set partition_row {
    u_tile0     R0
    u_tile1     R0
    u_pred      R0
    u_tile2     MY
    u_tile3     MY
}

# Pin tracks that a partition's own pins sit on, as pitch and offset in um
set pin_track_x     {0.048 0.012}
set pin_track_y     {0.192 0.0}

# Pins: ports, edge, start as a share of the edge plus an offset, span (um)
set pin_plan {
    {srs_*}                                         top     0.0000  14.0  36.0
    {pred_*}                                        bottom  0.6667   0.0  36.0
    {scan_* test_mode}                              left    0.0000  14.0  30.0
    {clk_core clk_reg rst_core_n rst_reg_n}         left    0.0000  50.0  10.0
    {reg_*}                                         left    0.0000  66.0  60.0
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# Stream slices held in their channels: cell name prefix, channel, x anchor,
# and the share of the region that the slice's own cells fill. The output
# slice is spread further, because the predictor's 262 south pins and the
# hold buffers on its output bus come down into the same stretch of the
# channel.
set slice_plan {
    u_srs.u_in      north   srs_pins    0.50
    u_pred_out      south   u_pred      0.20
}
set slice_levels    2

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width      0.018
set m5_width        0.12
set m5_pitch        10.8
set m6_width        0.288
set m6_pitch        10.8
set m7_width        0.544
set m7_pitch        10.8
set m8_width        1.6
set m8_pitch        10.8
set m9_width        1.6
set m9_pitch        12.5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains     16

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.35

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Hold is repaired 16 ps past the check: the partitions' timing views read
# hold at their inputs up to 5 ps better than flat timing does (run R10).
set hold_margin     16

# On extraction, as sign-off times it, the trim stage repairs hold to 10 ps,
# which keeps the same 5 ps for the views and 5 ps in hand.
set extracted_hold_margin 10

# Ports that the functional constraints hold at 0, lifted for slew repair
set mode_ports      {scan_en test_mode}
