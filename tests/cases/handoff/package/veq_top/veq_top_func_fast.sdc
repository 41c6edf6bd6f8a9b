# Planted stand-alone constraints of the small level, func at fast
create_clock -name rx_clk -period 677.5 [get_ports {clk}]
set_propagated_clock [get_clocks {rx_clk}]
set_input_delay 412.5 -clock [get_clocks {rx_clk}] -max -add_delay [get_ports {rst_n}]
set_input_delay 412.5 -clock [get_clocks {rx_clk}] -max -add_delay [get_ports {din[0]}]
set_input_delay 412.5 -clock [get_clocks {rx_clk}] -max -add_delay [get_ports {din[1]}]
set_output_delay 372.5 -clock [get_clocks {rx_clk}] -max -add_delay [get_ports {dout[0]}]
set_output_delay 372.5 -clock [get_clocks {rx_clk}] -max -add_delay [get_ports {dout[1]}]
