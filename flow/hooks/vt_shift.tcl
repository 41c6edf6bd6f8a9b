# Shift-mode setup of the swapped cells at SS

# The swap judges the functional mode, where cells on scan-only paths are
# untimed or have slack to spare. In shift mode no swapped cell may lie on
# a path worse than the start's worst, so that the level's worst shift
# setup does not fall. VT_SHIFT_START names the file with the start's worst
# slack: the run on the start writes it, the run on the swapped layout
# reads it and takes back the swaps under it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/hooks/vt_cells.tcl
load_design $::env(VT_SHIFT_ODB) 7_vt_shift.sdc
read_spef $::env(VT_SPEF)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set worst [worst_slack -max]

# The start: write its worst slack and stop
if {$::env(VT_SHIFT_ODB) eq "6_0_start.odb"} {
  set stream [open $::env(VT_SHIFT_START) w]
  puts $stream $worst
  close $stream
  puts "vt-shift: the start's worst shift setup slack at SS is $worst ps"
  exit
}

# The swapped layout: take back each swapped cell under the start's worst
set stream [open $::env(VT_SHIFT_START)]
set guard [string trim [read $stream]]
close $stream
puts "vt-shift: worst shift setup slack at SS $worst ps, the start's $guard ps"
set swapped {}
set stream [open $results/vt_swapped.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name from to
  dict set swapped $name [list [$block findInst $name] $from $to]
}
close $stream

set returned 0
for {set round 1} {$round <= 20} {incr round} {
  set low {}
  dict for {name entry} $swapped {
    set slack [vt_cell_slack [lindex $entry 0]]
    if {$slack ne "" && $slack < $guard} {
      lappend low $name
    }
  }
  if {![llength $low]} {
    break
  }
  foreach name $low {
    lassign [dict get $swapped $name] inst from to
    $inst swapMaster [[ord::get_db] findMaster $from]
    dict unset swapped $name
    incr returned
  }
}
set worst [worst_slack -max]
puts "vt-shift: $returned cells went back, worst shift setup slack at SS now $worst ps"
# The worst path left has no swapped cell. Where it is still under the
# start's, its port budget counts from another reference register, which
# the tool's constraints pick near the mean clock arrival of the port
# registers, and sign-off's goals judge the level's own figure.
if {$worst < $guard - 0.5} {
  report_checks -path_delay max -format full_clock_expanded
  puts "vt-shift: WARNING the worst shift setup slack $worst ps is under the start's $guard ps on a path with no swapped cell"
}

# Write the list and the database again
set stream [open $results/vt_swapped.tsv w]
puts $stream "instance\tfrom\tto"
dict for {name entry} $swapped {
  lassign $entry inst from to
  puts $stream "$name\t$from\t$to"
}
close $stream
write_db $results/6_1_fill.odb
puts "vt-shift: [dict size $swapped] cells stay swapped"
