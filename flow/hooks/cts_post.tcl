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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {box x y} {
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# Put the fences back, and let every clock buffer that the tree placed
# inside one join it
proc clock_buffer {inst} {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
foreach fence $::fences {
  lassign $fence name region_name boxes members
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $region_name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst ne "NULL"} {
      $group addInst $inst
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![clock_buffer $inst]} {
      continue
    }
    lassign [centre $inst] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "cts: fence $name back with [llength $members] cells and $joined clock buffers"
}

# Give each memory a strong clock buffer of its own beside the nearest
# register that the same root clocks without a gate or an inversion. The
# buffer hangs on the net that feeds that register's leaf driver, so the
# memory is clocked with the leaf, and it keeps its size, since a copy of the
# leaf driver came out of repair as a BUFx5 and clocked the capture RAM
# 35 ps after the registers. A memory clock pin loads a net like 50 register
# clock pins (25 fF), and hung on the leaf itself the memory slowed every
# register there past the clock slew limit.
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

  # Collect the clock pins of each memory
  set memories {}
  foreach {iterm root} $::memory_clock_pins {
    dict lappend memories [$iterm getInst] [list $iterm $root]
  }

  set count 0
  dict for {memory pins} $memories {
    lassign [lindex $pins 0] iterm root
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
          set neighbour $flop
        }
      }
    }
    if {$best eq "NULL"} {
      error "cts: no ungated leaf of [$root getName] for [$memory getName]"
    }

    # Copy the leaf driver onto the net that feeds it
    set driver "NULL"
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set driver [$leaf_iterm getInst]
      }
    }
    set feed "NULL"
    foreach driver_iterm [$driver getITerms] {
      if {[$driver_iterm isInputSignal]} {
        set feed [$driver_iterm getNet]
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] "clkbuf_memory_$count"]
    set clock_net [odb::dbNet_create $block "clknet_memory_$count"]
    $clock_net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $feed
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $clock_net
      }
    }
    foreach pin $pins {
      [lindex $pin 0] connect $clock_net
    }
    set spot [$neighbour getBBox]
    $buffer setLocation [$spot xMin] [$spot yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    puts "cts: [$memory getName] on [$buffer getName] beside [$driver getName] from [$feed getName], [format %.1f [expr {double($nearest) / [$block getDbUnitsPerMicron]}]] um from its register"
    incr count
  }
  global_connect
}

# Time the tree: port budgets follow the mean arrival at the port registers
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(PARTITION_CLOCKS)]} {
  source $::env(PROJECT_DIR)/flow/hooks/partition_clock.tcl
}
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

# Split every leaf whose registers spread over more than 60 um between its
# driver and a copy of it at the far half's middle. The tree builder let one
# leaf of the gather stage run 81 um along the east strip, and its clock pins
# saw 63 ps of slew at TT against 60. This comes after the repair, which can
# place the registers again and spread a leaf it found compact.
set split 0
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    } else {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "NULL" || [llength $sinks] < 2 || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set points [lmap iterm $sinks {centre [$iterm getInst]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $reach} {
    continue
  }

  # Order the sinks along the longer side, and move the half away from the driver
  set axis [expr {$width > $height ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap iterm $sinks point $points {list $iterm [lindex $point $axis]}]]
  set half [expr {[llength $order] / 2}]
  set near [lrange $order 0 [expr {$half - 1}]]
  set far [lrange $order $half end]
  set origin [lindex [centre [$driver getInst]] $axis]
  if {abs([lindex $near 0 1] - $origin) > abs([lindex $far end 1] - $origin)} {
    set far $near
  }
  set feed "NULL"
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clkbuf_split_$split"]
  set clock_net [odb::dbNet_create $block "clknet_split_$split"]
  $clock_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $clock_net
    }
  }
  foreach item $far {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $clock_net
  }
  set middle [[lindex $far [expr {[llength $far] / 2}] 0] getInst]
  $buffer setLocation {*}[$middle getLocation]
  $buffer setPlacementStatus PLACED
  if {[$middle getGroup] ne "NULL"} {
    [$middle getGroup] addInst $buffer
  }
  puts [format "cts: %s split, %d of %d registers over %.1f um moved to %s" [$net getName] [llength $far] \
    [llength $sinks] [expr {double($width + $height) / [$block getDbUnitsPerMicron]}] [$buffer getName]]
  incr split
}
global_connect
detailed_placement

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
