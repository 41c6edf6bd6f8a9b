# Final timing by corner

# Read the parasitics for each corner on its own, or the fast corner's hold
# comes out a few ps off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set summary [open $::env(REPORTS_DIR)/final_summary.txt w]
foreach corner $::env(CORNERS) {
  set line [format "final: %-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $line
  puts $summary $line
}
close $summary

source $::env(PROJECT_DIR)/flow/hooks/report_latency.tcl
report_design_area
set report $::env(REPORTS_DIR)/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
puts "final: paths in $report"
