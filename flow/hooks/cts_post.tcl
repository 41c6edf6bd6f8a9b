# Clock tree completion

set block [ord::get_db_block]

# Follow a clock net up through buffers and inverters to the net that a gate,
# a port or a macro drives. Returns that net and the number of inversions.
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    if {[string match "*INV*" $master]} {
      incr inversions
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  list $net $inversions
}

proc distance {box x y} {
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# Hang each memory clock pin on the leaf net of the nearest register that
# the same root clocks without a gate or an inversion
if {[info exists ::memory_clock_pins] && [llength $::memory_clock_pins]} {
  set leaves {}
  set sources {}
  foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $sources $net]} {
      dict set sources $net [clock_source $net]
    }
    dict lappend leaves $net $inst
  }
  foreach {iterm root} $::memory_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best "NULL"
    set nearest 0
    dict for {net flops} $leaves {
      if {[dict get $sources $net] ne [list $root 0]} {
        continue
      }
      foreach flop $flops {
        set gap [distance [$flop getBBox] $x $y]
        if {$best eq "NULL" || $gap < $nearest} {
          set best $net
          set nearest $gap
        }
      }
    }
    if {$best eq "NULL"} {
      error "cts: no ungated leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [expr {double($nearest) / [$block getDbUnitsPerMicron]}]] um from its register"
  }
}

# Time the tree: port budgets follow the mean arrival at the port registers
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(CAPTURE_LATENCY)]} {
  source $::env(PROJECT_DIR)/flow/hooks/capture_branch.tcl
}
source $::env(PROJECT_DIR)/flow/hooks/report_latency.tcl

# Repair setup and hold against the tree, then legalize. A second hold pass
# without the margin takes the port paths, whose window between setup and
# hold is narrower than the margin.
repair_timing_helper
repair_timing -hold -hold_margin 0 -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
set report $::env(REPORTS_DIR)/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
puts "cts: paths in $report"
write_def $::env(RESULTS_DIR)/4_cts.def
