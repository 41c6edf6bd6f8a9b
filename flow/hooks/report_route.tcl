# Timing at global routing

# Repair hold without the margin where the flow's pass left ports short. A
# level may skip it (ROUTE_HOLD_REPAIR = 0) where the estimate at global
# routing reads its clock trunks late and pads paths that meet hold once
# routed; its ECO then repairs the real misses.
global_route -start_incremental
if {![info exists ::env(ROUTE_HOLD_REPAIR)] || $::env(ROUTE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin 0 -verbose
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
source $::env(PROJECT_DIR)/flow/hooks/report_latency.tcl
set report $::env(REPORTS_DIR)/grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
puts "route: paths in $report"
