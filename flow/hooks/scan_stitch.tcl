# Scan chain stitching

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Chains by clock: first port index and count. The top's rx_clk chains carry
# the falling-edge capture flops near their heads.
if {$::env(DESIGN_NAME) eq "veq_top"} {
  set plan {rx_clk 20 2 tx_clk 22 1 hclk 23 1}
} else {
  set plan {rx_clk 0 4}
}

proc scan_flops {clock edge} {
  set flops {}
  foreach cell [all_registers -cells -edge_triggered -${edge}_clock $clock] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split flops into count groups of equal size, west to east
proc split_west_east {flops count} {
  set keyed [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
  set groups {}
  set total [llength $keyed]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set last [expr {($group + 1) * $total / $count - 1}]
    lappend groups [lmap item [lrange $keyed $first $last] {lindex $item 1}]
  }
  return $groups
}

# Order flops by nearest neighbour from a start point. A grid of 5 um bins
# keeps the search near each step, so a long hop happens only where a
# domain's flops lie far apart.
proc nearest_order {flops x y} {
  set bin [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set bins {}
  set position {}
  foreach inst $flops {
    lassign [centre $inst] fx fy
    dict set position $inst [list $fx $fy]
    dict lappend bins "[expr {$fx / $bin}],[expr {$fy / $bin}]" $inst
  }
  set order {}
  for {set left [llength $flops]} {$left > 0} {incr left -1} {
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    set best ""
    set best_gap 0
    for {set ring 0} {$best eq "" || $best_gap > ($ring - 1) * $bin} {incr ring} {
      set keys {}
      for {set i -$ring} {$i <= $ring} {incr i} {
        lappend keys "[expr {$bx + $i}],[expr {$by - $ring}]" "[expr {$bx + $i}],[expr {$by + $ring}]"
      }
      for {set j [expr {1 - $ring}]} {$j < $ring} {incr j} {
        lappend keys "[expr {$bx - $ring}],[expr {$by + $j}]" "[expr {$bx + $ring}],[expr {$by + $j}]"
      }
      foreach key [lsort -unique $keys] {
        if {![dict exists $bins $key]} {
          continue
        }
        foreach inst [dict get $bins $key] {
          lassign [dict get $position $inst] fx fy
          set gap [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
            set best_key $key
          }
        }
      }
    }
    set members [dict get $bins $best_key]
    set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    if {[llength $members]} {
      dict set bins $best_key $members
    } else {
      dict unset bins $best_key
    }
    lappend order $best
    lassign [dict get $position $best] x y
  }
  return $order
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc is_synchronizer_first {inst} {
  string match "*_sync.first*" [$inst getName]
}

# Drive a port that synthesis tied low from a chain's last flop. The tie
# and any buffers left without loads are removed.
proc drive_port {port net} {
  set old [$port getNet]
  set driver "NULL"
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "scan: $port has no driver"
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set other_loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr other_loads
    }
  }

  # Take over a buffer only where it drives the port alone
  if {[llength $inputs] == 1 && $other_loads == 0} {
    set input [lindex $inputs 0]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tied $old
    $port disconnect
    if {[llength [$net getITerms]] > 1} {
      # Buffer the port where the chain's last flop also drives logic
      set block [ord::get_db_block]
      set name "scan_out_buffer_[$port getId]"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
      set driver_box [[[lindex [$net getITerms] 0] getInst] getBBox]
      $buffer setLocation [$driver_box xMin] [$driver_box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm Y] connect $net
    }
    $port connect $net
  }

  # Rename a tie net that keeps the port's name and other loads: a written
  # netlist would otherwise join those loads to the port
  if {[$port getNet] ne $old && [$old getName] eq [$port getName]} {
    set new_name "[string map {[ _ ] {}} [$port getName]]_tie"
    $old rename $new_name
    puts "scan: net [$port getName] renamed $new_name, since it keeps other loads"
  }
  remove_dangling $tied
}

proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    set upstream {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach up $upstream {
      remove_dangling $up
    }
  }
  odb::dbNet_destroy $net
}

# Most common clock net of a set of flops, the main tree's before it is built
proc main_clock_net {flops} {
  set counts {}
  foreach inst $flops {
    dict incr counts [[$inst findITerm CLK] getNet]
  }
  set best "NULL"
  set most 0
  dict for {net count} $counts {
    if {$count > $most} {
      set best $net
      set most $count
    }
  }
  return $best
}

proc nearest_flop {flops x y} {
  set best ""
  foreach inst $flops {
    lassign [centre $inst] fx fy
    set gap [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  return $best
}

# Build the chains
set scan_en [[$block findBTerm scan_en] getNet]
set chains {}
set falling {}
set lockups {}
set claimed 0
foreach {clock first count} $plan {
  set heads {}
  if {$clock eq "rx_clk" && $::env(DESIGN_NAME) eq "veq_top"} {
    set heads [scan_flops $clock fall]
  }
  set rest [scan_flops $clock rise]
  set main [main_clock_net $rest]
  foreach inst $heads {
    dict set falling $inst 1
  }
  set head_groups [split_west_east $heads $count]
  set rest_groups [split_west_east $rest $count]
  for {set group 0} {$group < $count} {incr group} {
    set chain [expr {$first + $group}]
    set group_heads [lindex $head_groups $group]
    set group_rest [lindex $rest_groups $group]
    lassign [port_centre "scan_in\[$chain\]"] x y
    set order {}

    # Lead a chain of capture flops with the rising-edge flop on the main
    # tree nearest its port, so that the port's register is clocked with the
    # others. The capture flops are clocked some 250 ps early for the ADC's
    # eye, which a rising-edge launch cannot reach in half a cycle, so a
    # falling-edge lockup flop on the main tree stands between, with D and SI
    # both on the lead's output.
    if {[llength $group_heads]} {
      set candidates [lmap inst $group_rest {expr {[[$inst findITerm CLK] getNet] eq $main ? $inst : [continue]}}]
      set lead [nearest_flop $candidates $x $y]
      set index [lsearch -exact $group_rest $lead]
      set group_rest [lreplace $group_rest $index $index]
      set lockup [odb::dbInst_create $block [[ord::get_db] findMaster SDFLx2_ASAP7_75t_R] "scan_lockup_$chain"]
      $lockup setLocation {*}[$lead getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect $main
      dict set falling $lockup 1
      dict set lockups $lockup 1
      lappend order $lead $lockup
      lassign [centre $lead] x y
    }

    set order [concat $order [nearest_order $group_heads $x $y]]
    if {[llength $order]} {
      lassign [centre [lindex $order end]] x y
    }
    set order [concat $order [nearest_order $group_rest $x $y]]

    # Never end on a synchronizer's first stage
    if {[is_synchronizer_first [lindex $order end]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    dict set chains $chain [list $clock [llength $group_heads] $order]
    incr claimed [llength $order]
  }
}

# Every scan flop must be on a chain
set flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$claimed != $flops} {
  error "scan: $claimed of $flops scan flops have a clock of the chains"
}

set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "# chain\tposition\tinstance\tedge"
dict for {chain entry} $chains {
  lassign $entry clock heads order
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_en
    if {[dict exists $lockups $inst]} {
      [$inst findITerm D] connect $net
    }
    set net [output_net $inst "scan_chain${chain}_$position"]
    set name [string map {\\ ""} [$inst getName]]
    puts $listing "$chain\t$position\t$name\t[expr {[dict exists $falling $inst] ? "fall" : "rise"}]"
    incr position
  }
  drive_port [$block findBTerm "scan_out\[$chain\]"] $net
  puts "scan: chain $chain on $clock, $position flops, $heads capture flops"
}
close $listing
puts "scan: chain list in $::env(RESULTS_DIR)/scan_chains.tsv"

# Delay the scan inputs of the partitions at the top. The tester's launch is
# timed against the die's mean clock arrival, the partitions' chain heads can
# lie 70 ps later at FF, and the flow repairs hold in the functional mode
# only, where the scan inputs are not timed. Shift runs at 5 ns, so two
# buffers cost nothing there.
if {$::env(DESIGN_NAME) eq "veq_top"} {
  set delays 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "veq_*" [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match "scan_in*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      foreach stage {0 1} {
        set name "scan_in_delay_${delays}_$stage"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        set_dont_touch [get_cells $name]
      }
      incr delays
    }
  }
  global_connect
  puts "scan: $delays partition scan inputs behind two delay buffers each"
}

# Buffer every scan input at its port. The ports were buffered before the
# chains existed, so a chain head would otherwise meet its port directly,
# which fails the port-buffer rule and leaves hold to chance. The buffers
# are kept from the repair's buffer removal.
set buffered 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain] || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set name "scan_in_buffer_$chain"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  lassign [port_centre [$port getName]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set_dont_touch [get_cells $name]
  incr buffered

  # Delay the top's own chain heads like the partitions' scan inputs, for
  # the same reason. Two buffers left the head of chain 21 21 ps short of
  # hold in shift at FF, so these get four.
  if {$::env(DESIGN_NAME) eq "veq_top" && [dict exists $chains $chain]} {
    set head [lindex [dict get $chains $chain] 2 0]
    foreach stage {0 1 2 3} {
      set delay_name "scan_in_delay_${chain}_$stage"
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $delay_name]
      $delay setLocation {*}[$head getLocation]
      $delay setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block ${delay_name}_out]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
      }
      [$delay findITerm A] connect $out
      [$delay findITerm Y] connect $delayed
      set_dont_touch [get_cells $delay_name]
      set out $delayed
    }
  }
}
global_connect
puts "scan: $buffered scan inputs buffered at their ports"
