# Macro placement

source $::env(FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]

# Place each macro and lock it, so that the macro placer leaves it alone.
# place_macro moves it by less than a track pitch so that its pins lie on
# the routing tracks, which the router needs to reach them.
proc place_locked {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus LOCKED
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] px py
  puts "macro $name at [expr {double($px) / $micron}] [expr {double($py) / $micron}] $orient, asked for $x $y"
}

if {$::env(DESIGN_NAME) eq "veq_top"} {
  # Partitions and the ADC by instance name
  foreach place $macro_places {
    lassign $place name x y orient
    place_locked $name $x $y $orient
  }

  # Keep cells out of the ADC's halo, 10 um round it and 3 um over its pin face
  source $::env(PROJECT_DIR)/flow/hooks/adc_halo.tcl
  lassign $adc_halo x0 y0 x1 y1
  set micron [$block getDbUnitsPerMicron]
  set halo [odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
  puts "ADC halo blockage $x0 $y0 $x1 $y1"
} else {
  # Memories by master, in the order of their instance names
  foreach place $macro_places {
    lassign $place master index x y orient
    set names [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {get_full_name $cell}]]
    if {$index >= [llength $names]} {
      error "macros: no instance $index of $master"
    }
    place_locked [lindex $names $index] $x $y $orient
  }
}

# Hold the strip registers in their strips: the transmit bus and the ring's
# closing register must sit at the die's edges, or their hops miss the cycle
if {$::env(DESIGN_NAME) eq "veq_top"} {
  foreach strip $strips {
    lassign $strip name box patterns
    lassign [lmap value $box {expr {round($value * $micron)}}] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr count
          break
        }
      }
    }

    # Take along the one gate between a strip register and its port, which
    # the placer would otherwise pull away from the edge
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {$gate eq $inst || [$gate getGroup] ne "NULL"} {
            continue
          }
          foreach out [$gate getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] > 0} {
              $group addInst $gate
              incr count
              break
            }
          }
        }
      }
    }

    # Take along the inverter between a strip register and a partition pin.
    # The scan flops give only QN, so each ring-close bit leaves through an
    # inverter, and the placer packed 200 of them into the west mouth of the
    # middle channel, where two nets of the strip were then routed round by
    # 300 um and broke the slew limit.
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {$gate eq $inst || [$gate getGroup] ne "NULL" || ![string match INV* [[$gate getMaster] getName]]} {
            continue
          }
          foreach out [$gate getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
              continue
            }
            foreach sink [[$out getNet] getITerms] {
              if {[[[$sink getInst] getMaster] isBlock]} {
                $group addInst $gate
                incr count
                break
              }
            }
            break
          }
        }
      }
    }
    puts "strip $name holds $count cells"
  }
}

# Hold the receive clock's root multiplexer just above the ADC's clock pin.
# Left free, the placer pulls it to the scan ports on the north edge, and the
# divided clock then runs 290 um north before the tree comes back south.
if {$::env(DESIGN_NAME) eq "veq_top"} {
  set pin [[$block findInst u_adc] findITerm clk_div]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {round([lindex $adc_halo 3] * $micron)}]
  set reach [expr {round(6 * $micron)}]
  set region [odb::dbRegion_create $block clock_root]
  odb::dbBox_create $region [expr {$x - $reach}] $y0 [expr {$x + $reach}] [expr {$y0 + $reach}]
  set group [odb::dbGroup_create $region clock_root]
  set count 0
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $group addInst [$iterm getInst]
      incr count
    }
  }
  puts "clock root region holds $count cells"
}
