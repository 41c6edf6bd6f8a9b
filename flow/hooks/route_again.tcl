# Detailed routing, further rounds

# Route again, with another seed, while violations are left. The sound wires
# stay, and the router works on the few places that it left, which at the
# top are the ends of the middle channel.
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

set report [expr {[info exists ::route_drc_report] ? $::route_drc_report : "$::env(REPORTS_DIR)/5_route_drc.rpt"}]
for {set round 1} {$round <= 3 && [drc_count $report] > 0} {incr round} {
  puts "route: [drc_count $report] violations left, routing again (round $round)"
  detailed_route -output_drc $report -or_seed $round -verbose 1
}
puts "route: [drc_count $report] violations left"
