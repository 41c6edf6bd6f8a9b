# Slice partition, scan shift mode

# Shift clock at the partition pin
create_clock -name rx_clk -period 5000 [get_ports rx_clk]

# Shift mode: every flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Ports. The scan ports keep the top's 2000 ps outside and 200 ps more for
# the wire between the top's pin and this one.
set scan_budget 2200
source [file join [file dirname [info script]] veq_slice_interfaces.sdc]
