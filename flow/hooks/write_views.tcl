# Partition views for one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The top adds the source latency of its own tree
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib
puts "views: wrote $::env(VIEWS_DIR)/${name}_$corner.lib"

# The abstract is the same at every corner: write it once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
  puts "views: wrote $::env(VIEWS_DIR)/$name.lef"
}
