# Hand-off constraints and port timing

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)

# Read the abstracts, the corner's libraries and the final layout
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)
puts "handoff-timing: $level linked, [llength [get_cells *]] instances"

# Read the constraints as the finished layout sees them. The budgets of the
# project's constraints count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "handoff-timing: read $::env(HANDOFF_SDC)"

# Write the constraints and the clock arrival at every reference pin
if {$::env(HANDOFF_STEP) eq "measure"} {
  write_sdc -digits 4 $out.written.sdc
  set references {}
  set file [open $out.written.sdc]
  foreach line [split [read $file] \n] {
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
      dict set references $name 1
    }
  }
  close $file
  set table [open $out.arrival.tsv w]
  puts $table [join {pin clock edge rise_min rise_max fall_min fall_max} \t]
  foreach name [dict keys $references] {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $name]]
    foreach {whole clock edge rise fall} [regexp -all -inline -line {^\((\S+) ([v^])\) r (\S+) f (\S+)$} $text] {
      puts $table [join [concat [list $name $clock $edge] [split $rise :] [split $fall :]] \t]
    }
  }
  close $table
  puts "handoff-timing: [dict size $references] reference pins in $out.arrival.tsv"
}

# Report the worst setup and hold slack of every port, and the endpoints
# that each input reaches. A port's own slack is the worst over every path
# through it, which one timing update gives, but it is only a figure where
# the port is constrained and reaches an endpoint.
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

set table [open $out.$::env(HANDOFF_STEP).tsv w]
puts $table [join {port direction endpoints setup hold} \t]
foreach port [concat [all_inputs] [all_outputs]] {
  set direction [get_property $port direction]
  set endpoints -
  if {$direction eq "input"} {
    set endpoints [llength [get_fanout -from $port -endpoints_only -flat]]
  }
  puts $table [join [list [get_full_name $port] $direction $endpoints \
    [port_slack $port slack_max] [port_slack $port slack_min]] \t]
}
close $table
puts "handoff-timing: port slack in $out.$::env(HANDOFF_STEP).tsv"
