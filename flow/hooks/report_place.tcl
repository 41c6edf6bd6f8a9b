# Timing at placement

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_timing.rpt

# Summarize slack and area, then list the worst paths
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts "place: paths in $report"

# Write the placed layout as DEF
write_def $::env(RESULTS_DIR)/3_place.def
