# ---------------------------------------------------------------------------
# kfp_pred.func.sdc : predictor, functional mode
# ---------------------------------------------------------------------------
# Units: ps, fF

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
set period 943
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: scan shift off, which also leaves the clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: test bypasses off.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets: 70% of the period outside the partition
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget  660

# Reset, already synchronised by the top
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_n]

# Returns from the four tiles
set ret_in  [get_ports {ret*_valid ret*_state[*] ret*_track[*] ret*_coef[*]}]
set ret_out [get_ports {ret*_ready}]
set_input_delay  {*}$outside -max $budget $ret_in
set_input_delay  {*}$outside -min 0       $ret_in
set_output_delay {*}$outside -max $budget $ret_out
set_output_delay {*}$outside -min 0       $ret_out

# Prediction stream to the top
set out_in  [get_ports out_ready]
set out_out [get_ports {out_valid out_last out_data[*] out_user[*]}]
set_input_delay  {*}$outside -max $budget $out_in
set_input_delay  {*}$outside -min 0       $out_in
set_output_delay {*}$outside -max $budget $out_out
set_output_delay {*}$outside -min 0       $out_out

# Configuration bus and the static slot length
set cfg_in  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] symbols_per_slot[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$outside -max $budget $cfg_in
set_input_delay  {*}$outside -min 0       $cfg_in
set_output_delay {*}$outside -max $budget $cfg_out
set_output_delay {*}$outside -min 0       $cfg_out

# Scan ports, idle in this mode
set_input_delay  {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]
