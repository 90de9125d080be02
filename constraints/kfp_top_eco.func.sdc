# ---------------------------------------------------------------------------
# kfp_top_eco.func.sdc : top level after the I/O ECO, functional mode
# ---------------------------------------------------------------------------
# Units: ps, fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set core_period 943
set reg_period  8000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_reg}]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: scan shift off, which also leaves the tiles' clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the reset synchronisers are in use, not bypassed from the ports.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# clk_core interfaces
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# SRS input stream, 45% of the period outside
set srs_in [get_ports {srs_tvalid srs_tdata[*] srs_tuser[*] srs_tlast}]
set_input_delay  {*}$core -max 424 $srs_in
set_input_delay  {*}$core -min 0   $srs_in
set_output_delay {*}$core -max 424 [get_ports srs_tready]
set_output_delay {*}$core -min 0   [get_ports srs_tready]

# Prediction output stream, 50% of the period outside on the outputs
set pred_out [get_ports {pred_tvalid pred_tdata[*] pred_tuser[*] pred_tlast}]
set_input_delay  {*}$core -max 377 [get_ports pred_tready]
set_input_delay  {*}$core -min 0   [get_ports pred_tready]
set_output_delay {*}$core -max 472 $pred_out
set_output_delay {*}$core -min 0   $pred_out

# Scan chains 0 to 15, idle in this mode. Each chain starts and ends on a
# top flop beside its pins, so the ports take the stream ports' budget.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay  {*}$core -max 377 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core -max 377 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]

# ---------------------------------------------------------------------------
# clk_reg interfaces
# ---------------------------------------------------------------------------
set reg [at_mean_arrival clk_reg]

# Register port
set reg_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg -max 3200 $reg_in
set_input_delay  {*}$reg -min 0    $reg_in
set_output_delay {*}$reg -max 3200 $reg_out
set_output_delay {*}$reg -min 0    $reg_out

# Scan chain 16, idle in this mode
set_input_delay  {*}$reg -max 5600 [get_ports {scan_in[16]}]
set_input_delay  {*}$reg -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$reg -max 5600 [get_ports {scan_out[16]}]
set_output_delay {*}$reg -min 0    [get_ports {scan_out[16]}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# Each reset asserts at once and is released through its synchroniser. The
# bound of one core period, to the clear pins, keeps the release inside the
# synchroniser's cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] -to [all_registers -async_pins]

# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ---------------------------------------------------------------------------
# Register port crossing
# ---------------------------------------------------------------------------
# Request and held address and data cross into clk_core through two-flop
# synchronisers. One core period bounds the skew between the request and
# the data it qualifies, which the core samples two cycles later.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Acknowledge and held read data cross back the same way, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The two clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The two clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
