# Threshold-voltage swap by setup slack at SS

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/hooks/vt_cells.tcl
load_design 6_0_start.odb 6_0_start.sdc
read_spef $::env(VT_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set guard $::env(VT_GUARD_PS)
set hold_guard $::env(VT_HOLD_GUARD_PS)

# Hold slack at FF of each register, from a session of its own at that
# corner. A register's own hold requirement moves by up to 7 ps between
# the flavours, so it swaps only with the hold guard to spare.
set hold {}
set stream [open $::env(VT_HOLD_TABLE)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name master rule swap slack
  dict set hold $name $slack
}
close $stream

report_worst_slack -max
set start_slack [worst_slack -max]
set start_slew [sta::max_slew_violation_count]
set start_cap [sta::max_capacitance_violation_count]
puts "vt-swap: start worst setup slack $start_slack ps, $start_slew slew and $start_cap load violations"

# Collect the low-threshold cells that may swap, with their masters
set held [vt_held_cells]
set candidates {}
set hold_held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [dict exists $held [$inst getName]]} {
    continue
  }
  set higher [vt_higher_master $master]
  if {$higher ne "NULL" && [vt_is_register $master]} {
    set slack [expr {[dict exists $hold [$inst getName]] ? [dict get $hold [$inst getName]] : "-"}]
    if {$slack eq "-" || $slack < $hold_guard} {
      incr hold_held
      continue
    }
  }
  if {$higher ne "NULL"} {
    dict set candidates [$inst getName] [list $inst $master $higher]
  }
}
puts "vt-swap: [dict size $candidates] cells may swap, [dict size $held] held, $hold_held registers held for hold, guard $guard ps"

# Slack of a cell, unconstrained counting as ample
proc slack_of {inst} {
  set slack [vt_cell_slack $inst]
  if {$slack eq ""} {
    return 1e9
  }
  return $slack
}

# Cells with ample slack swap in one tier. Every swapped cell whose slack
# then fell below the guard goes back: first those of the tier, then any
# other, so that cells swapped before stay.
set swapped {}
set rejected {}
foreach margin {160} {
  set tier {}
  dict for {name entry} $candidates {
    if {[dict exists $swapped $name] || [dict exists $rejected $name]} {
      continue
    }
    lassign $entry inst lower higher
    if {[slack_of $inst] >= $guard + $margin} {
      $inst swapMaster $higher
      dict set swapped $name $entry
      dict set tier $name 1
    }
  }
  set reverted 0
  for {set round 1} {$round <= 20} {incr round} {
    set low {}
    dict for {name entry} $swapped {
      set inst [lindex $entry 0]
      if {[slack_of $inst] < $guard} {
        lappend low $name
      }
    }
    if {![llength $low]} {
      break
    }
    set back [lmap name $low {expr {[dict exists $tier $name] ? $name : [continue]}}]
    if {![llength $back]} {
      set back $low
    }
    foreach name $back {
      lassign [dict get $swapped $name] inst lower higher
      $inst swapMaster $lower
      dict unset swapped $name
      dict set rejected $name 1
      incr reverted
    }
  }
  puts "vt-swap: tier at guard + $margin ps swapped [dict size $tier], took back $reverted, [dict size $swapped] swapped in all"
}

# Then the cells left, one at a time, those that save the most leakage
# first and among them those with the most slack: a cell keeps its swap if
# its own worst path still has the guard. Every path through it then has
# the guard, so no other swapped cell loses it. (Ordering by the saving per
# ps that a trial swap costs the cell's path kept 1% less on the adaptation.)
set savings {}
set stream [open $::env(VT_SAVINGS)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] master swap saving
  dict set savings $master $saving
}
close $stream
set rest {}
dict for {name entry} $candidates {
  if {![dict exists $swapped $name]} {
    set slack [slack_of [lindex $entry 0]]
    set master [[lindex $entry 1] getName]
    set saving [expr {[dict exists $savings $master] ? [dict get $savings $master] : 0.0}]
    if {$slack >= $guard} {
      lappend rest [list $name $slack $saving]
    }
  }
}
set kept 0
set started [clock seconds]
foreach item [lsort -real -decreasing -index 2 [lsort -real -decreasing -index 1 $rest]] {
  set name [lindex $item 0]
  lassign [dict get $candidates $name] inst lower higher
  if {[slack_of $inst] < $guard} {
    continue
  }
  $inst swapMaster $higher
  if {[slack_of $inst] < $guard} {
    $inst swapMaster $lower
  } else {
    dict set swapped $name [dict get $candidates $name]
    dict unset rejected $name
    incr kept
  }
}
puts "vt-swap: one at a time, $kept of [llength $rest] more cells kept the guard, [dict size $swapped] swapped in all, [expr {[clock seconds] - $started}] s"

# A swap also slows the slews and loads beside the cell, so a few cells
# swapped before can end under the guard: those go back until none is left
set returned 0
for {set round 1} {$round <= 20} {incr round} {
  set low {}
  dict for {name entry} $swapped {
    if {[slack_of [lindex $entry 0]] < $guard} {
      lappend low $name
    }
  }
  if {![llength $low]} {
    break
  }
  foreach name $low {
    lassign [dict get $swapped $name] inst lower higher
    $inst swapMaster $lower
    dict unset swapped $name
    dict set rejected $name 1
    incr returned
  }
}
puts "vt-swap: $returned cells went back for the slews and loads of their neighbours"

# Every swapped cell keeps the guard, or the stage stops
set least ""
dict for {name entry} $swapped {
  set slack [slack_of [lindex $entry 0]]
  if {$least eq "" || $slack < $least} {
    set least $slack
    set least_name $name
  }
}
if {$least ne ""} {
  puts "vt-swap: least setup slack at a swapped cell $least ps ($least_name)"
  if {$least < $guard} {
    error "vt-swap: $least_name keeps only $least ps, under the guard of $guard ps"
  }
}

# Electrical limits: any new violation stops the stage
report_worst_slack -max
set slack [worst_slack -max]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts "vt-swap: end worst setup slack $slack ps, $slew slew and $cap load violations"
if {$slew > $start_slew || $cap > $start_cap} {
  report_check_types -max_slew -max_capacitance -violators
  error "vt-swap: the swap added slew or load violations"
}
if {$slack < $start_slack - 0.5 && $slack < $guard} {
  report_checks -path_delay max -format full_clock_expanded
  error "vt-swap: the worst setup slack fell from $start_slack to $slack ps"
}

# Write the swapped cells and the database, as the filled stage of the variant
set stream [open $results/vt_swapped.tsv w]
puts $stream "instance\tfrom\tto"
dict for {name entry} $swapped {
  lassign $entry inst lower higher
  puts $stream "$name\t[$lower getName]\t[$higher getName]"
}
close $stream
puts "vt-swap: [dict size $swapped] cells swapped, [dict size $rejected] taken back, list in $results/vt_swapped.tsv"
write_db $results/6_1_fill.odb

