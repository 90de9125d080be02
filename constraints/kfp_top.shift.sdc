# ---------------------------------------------------------------------------
# kfp_top.shift.sdc : top level, scan shift mode
# ---------------------------------------------------------------------------
# Units: ps, fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_reg  -period $period [get_ports clk_reg]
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
# Shift mode: every scan flop takes its scan input, and the tiles' clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the reset synchronisers are bypassed from the ports.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: the tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_reg_n]

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# clk_core interfaces
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set budget 7000

# Scan chains 0 to 15
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay  {*}$core -max $budget [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0       [get_ports $core_scan_in]
set_output_delay {*}$core -max $budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0       [get_ports $core_scan_out]

# Functional ports, held by the tester
set held_in  [get_ports {srs_tvalid srs_tdata[*] srs_tuser[*] srs_tlast pred_tready}]
set held_out [get_ports {srs_tready pred_tvalid pred_tdata[*] pred_tuser[*] pred_tlast}]
set_input_delay  {*}$core -max $budget $held_in
set_input_delay  {*}$core -min 0       $held_in
set_output_delay {*}$core -max $budget $held_out
set_output_delay {*}$core -min 0       $held_out

# ---------------------------------------------------------------------------
# clk_reg interfaces
# ---------------------------------------------------------------------------
set reg [at_mean_arrival clk_reg]

# Scan chain 16
set_input_delay  {*}$reg -max $budget [get_ports {scan_in[16]}]
set_input_delay  {*}$reg -min 0       [get_ports {scan_in[16]}]
set_output_delay {*}$reg -max $budget [get_ports {scan_out[16]}]
set_output_delay {*}$reg -min 0       [get_ports {scan_out[16]}]

# Register port, held by the tester
set reg_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg -max $budget $reg_in
set_input_delay  {*}$reg -min 0       $reg_in
set_output_delay {*}$reg -max $budget $reg_out
set_output_delay {*}$reg -min 0       $reg_out

# ---------------------------------------------------------------------------
# Crossings between the tester's two clocks
# ---------------------------------------------------------------------------
# No chain mixes the clocks, so only functional paths cross here, and shift
# never captures them. They keep the functional bound of one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The same bound on the way back.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The two clocks come from separate tester channels, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The two clocks come from separate tester channels, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
