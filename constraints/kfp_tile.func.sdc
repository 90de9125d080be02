# ---------------------------------------------------------------------------
# kfp_tile.func.sdc : update tile, functional mode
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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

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

# Observation input
set obs_in [get_ports {obs_valid obs_last obs_data[*] obs_track[*]}]
set_input_delay  {*}$outside -max $budget $obs_in
set_input_delay  {*}$outside -min 0       $obs_in
set_output_delay {*}$outside -max $budget [get_ports obs_ready]
set_output_delay {*}$outside -min 0       [get_ports obs_ready]

# Return to the predictor
set ret_out [get_ports {ret_valid ret_state[*] ret_track[*] ret_coef[*]}]
set_input_delay  {*}$outside -max $budget [get_ports ret_ready]
set_input_delay  {*}$outside -min 0       [get_ports ret_ready]
set_output_delay {*}$outside -max $budget $ret_out
set_output_delay {*}$outside -min 0       $ret_out

# Configuration bus
set cfg_in  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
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
