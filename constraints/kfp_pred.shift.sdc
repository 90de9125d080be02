# ---------------------------------------------------------------------------
# kfp_pred.shift.sdc : predictor, scan shift mode
# ---------------------------------------------------------------------------
# Units: ps, fF

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
set period 10000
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
# Shift mode: every scan flop takes its scan input, and the clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: test bypasses on.
set_case_analysis 1 [get_ports test_mode]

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
set budget  7000

# Scan chains
set_input_delay  {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]

# Functional ports, held by the tester
set held_in  [get_ports {rst_n ret*_valid ret*_state[*] ret*_track[*] ret*_coef[*] out_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*] symbols_per_slot[*]}]
set held_out [get_ports {ret*_ready out_valid out_last out_data[*] out_user[*] cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$outside -max $budget $held_in
set_input_delay  {*}$outside -min 0       $held_in
set_output_delay {*}$outside -max $budget $held_out
set_output_delay {*}$outside -min 0       $held_out
