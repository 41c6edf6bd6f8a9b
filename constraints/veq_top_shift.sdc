# Equalizer top, scan shift mode

# Shift clocks from the ports, with the functional names
create_clock -name rx_clk -period 5000 [get_ports scan_clk]
create_clock -name tx_clk -period 5000 [get_ports tx_clk]
create_clock -name hclk -period 5000 [get_ports hclk]

# Forwarded clock at the east-edge output port
create_generated_clock -name fec_clk -source [get_ports scan_clk] -master_clock rx_clk -divide_by 1 [get_ports fec_clk]

# Shift mode: the root mux takes scan_clk in place of the ADC clock
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: the ADC's own clock is deselected at the root mux, and the
# capture flops load their scan input, so hold the macro's clock pin still
set_case_analysis 0 [get_pins u_adc/clk_div]

# Shift mode: every flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Duty-cycle allowance of 5% of the period (250 ps) on the half-cycle paths
# into and out of the falling-edge flops of the rx_clk chains
set_clock_uncertainty -setup 270 -rise_from [get_clocks rx_clk] -fall_to [get_clocks rx_clk]
set_clock_uncertainty -hold 258 -rise_from [get_clocks rx_clk] -fall_to [get_clocks rx_clk]
set_clock_uncertainty -setup 270 -fall_from [get_clocks rx_clk] -rise_to [get_clocks rx_clk]
set_clock_uncertainty -hold 258 -fall_from [get_clocks rx_clk] -rise_to [get_clocks rx_clk]

# Ports, crossings and resets, with 40% of the shift period outside the
# scan ports
set scan_budget 2000
source [file join [file dirname [info script]] veq_top_interfaces.sdc]

# Decisions carry no data in shift, so they take the ordinary budget against
# the mean arrival of rx_clk
set decisions [get_ports {dec_data[*] dec_valid}]
set outside [at_mean_arrival rx_clk]
set_output_delay {*}$outside -max 270 $decisions
set_output_delay {*}$outside -min 0 $decisions
