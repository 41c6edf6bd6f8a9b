# Adaptation partition, functional mode

# Receive clock at the partition pin
create_clock -name rx_clk -period 677.5 [get_ports rx_clk]

# Functional mode: no shift, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Ports. The scan ports carry nothing in this mode. They keep the top's 100 ps
# outside and 200 ps more for the wire between the top's pin and this one.
set scan_budget 300
source [file join [file dirname [info script]] veq_adapt_interfaces.sdc]
