# Equalizer top, ports and crossings of both modes

# Clock uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Transmit feedthrough
set transmit_in [get_ports {tx_in_data[*] tx_in_valid}]
set transmit_out [get_ports {tx_out_data[*] tx_out_valid}]
set outside [at_mean_arrival tx_clk]
set_input_delay {*}$outside -max 300 $transmit_in
set_input_delay {*}$outside -min 0 $transmit_in
set_output_delay {*}$outside -max 300 $transmit_out
set_output_delay {*}$outside -min 0 $transmit_out

# AHB-Lite, ahb_hresetn included because the interface flops take it directly
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1000 $ahb_in
set_input_delay {*}$outside -min 0 $ahb_in
set_output_delay {*}$outside -max 1000 $ahb_out
set_output_delay {*}$outside -min 0 $ahb_out

# The register crossing passes req, ack and not_ready through two-stage
# synchronizers and holds its address, data and response stable while they
# travel. Bound every path between hclk and rx_clk to one rx_clk period, so
# the held words settle before the synchronized flag that qualifies them.
set_max_delay 677.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks rx_clk]
set_max_delay 677.5 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks hclk]

# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks hclk]

# rx_rst_n and tx_rst_n are asynchronous at their pins and each enters a
# two-stage synchronizer on its own clock. Bound the wire to the first stage to
# one period of that clock.
set_max_delay 677.5 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]

# Hold has no meaning for an asynchronous input
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]

# Scan chain ends, unregistered. Chains 0 to 21 shift on rx_clk, 22 on
# tx_clk and 23 on hclk.
proc chain_ports {name first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "$name\[$chain\]"
  }
  return [get_ports $names]
}

foreach {clock first last} {rx_clk 0 21 tx_clk 22 22 hclk 23 23} {
  set outside [at_mean_arrival $clock]
  set chain_out [chain_ports scan_out $first $last]
  set_output_delay {*}$outside -max $scan_budget $chain_out
  set_output_delay {*}$outside -min 0 $chain_out
  set chain_in [chain_ports scan_in $first $last]
  set_input_delay {*}$outside -max $scan_budget $chain_in
  set_input_delay {*}$outside -min 0 $chain_in
}
