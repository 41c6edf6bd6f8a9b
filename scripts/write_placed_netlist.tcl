# Placed netlist and estimated parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set name $::env(DESIGN_NAME)
set out_dir $::env(PLACED_DIR)
file mkdir $out_dir

# Estimate wires from the placement
estimate_parasitics -placement -spef_file $out_dir/$name.spef
puts "placed: wrote $out_dir/$name.spef"

# Write the netlist without fill and taps
write_verilog $out_dir/$name.v
puts "placed: wrote $out_dir/$name.v"
