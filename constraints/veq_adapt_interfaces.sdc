# Adaptation partition, ports of both modes

# Clock uncertainty
set_clock_uncertainty -setup 20 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The master banks have only a typical view, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival rx_clk]

# Inputs, each registered next to its pin
set inputs [get_ports {rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cap_busy cap_rd_valid cap_rd_data[*]}]
set_input_delay {*}$outside -max 500 $inputs
# Every data input is launched by a register in the top or in another
# partition, whose clock-to-output at FF is at least 26 ps (DFFHQNx1, LVT,
# least load and slew). Without this floor the 5% derate on both clock paths
# leaves no hold window at the port registers.
set_input_delay {*}$outside -min 25 $inputs

# Outputs, each driven by a register next to its pin
set outputs [get_ports {cfg_ack cfg_err cfg_rdata[*] cap_start cap_rd_en cap_rd_slice[*] cap_rd_word[*] cap_rd_pos[*] upd_valid[*] upd_index[*] upd_data[*]}]
set_output_delay {*}$outside -max 460 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chain ends, unregistered
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
