# Equalizer top, functional mode

# rx_clk starts at the ADC's divided-clock pin, which is the root of the
# receive tree, so the clock is created on that macro pin
create_clock -name rx_clk -period 677.5 [get_pins u_adc/clk_div]

# Transmit and AHB clocks
create_clock -name tx_clk -period 677.5 [get_ports tx_clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# Forwarded clock at the east-edge output port
create_generated_clock -name fec_clk -source [get_pins u_adc/clk_div] -master_clock rx_clk -divide_by 1 [get_ports fec_clk]

# Functional mode: the root mux takes the ADC clock
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: the tester's scan clock is idle and held low
set_case_analysis 0 [get_ports scan_clk]

# Functional mode: no shift, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Duty-cycle allowance of 5% of the period (34 ps) on the half-cycle paths
# into and out of the falling-edge capture, added to the common uncertainty
set_clock_uncertainty -setup 54 -rise_from [get_clocks rx_clk] -fall_to [get_clocks rx_clk]
set_clock_uncertainty -hold 42 -rise_from [get_clocks rx_clk] -fall_to [get_clocks rx_clk]
set_clock_uncertainty -setup 54 -fall_from [get_clocks rx_clk] -rise_to [get_clocks rx_clk]
set_clock_uncertainty -hold 42 -fall_from [get_clocks rx_clk] -rise_to [get_clocks rx_clk]

# Ports, crossings and resets. The scan ports carry nothing in this mode and
# keep 100 ps outside, which leaves a stitched chain end timed without an
# exception.
set scan_budget 100
source [file join [file dirname [info script]] veq_top_interfaces.sdc]

# Decisions, timed against fec_clk at its pin
set decisions [get_ports {dec_data[*] dec_valid}]
set_output_delay -clock fec_clk -max 270 $decisions
set_output_delay -clock fec_clk -min 0 $decisions
