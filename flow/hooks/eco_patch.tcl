# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)

# Note every start cell's place, master and status
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "eco-patch: [dict size $start] cells in the start database"

# Read the patch
set registers {}
set cells {}
set pins {}
set sinks {}
set anchors {}
set held {}
set stream [open $::env(ECO_PATCH)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 end] }
    cell { lappend cells [lrange $fields 1 end] }
    pin { lappend pins [lrange $fields 1 end] }
    sink { lappend sinks [lrange $fields 1 end] }
    anchor {
      dict set anchors [lindex $fields 1] [lindex $fields 2]
      if {[lindex $fields 3] eq "held"} {
        dict set held [lindex $fields 1] 1
      }
    }
    default { error "eco-patch: unknown line in the patch: $line" }
  }
}
close $stream
puts "eco-patch: [llength $registers] registers, [llength $cells] gates, [llength $sinks] pins to reconnect"

# The database keeps a bus bit's brackets escaped in a cell's name
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco-patch: no cell $name in the database"
  }
  return $inst
}

# Find or create the net that a patch reference names
set ::new_nets {}
proc net_of {ref} {
  set block [ord::get_db_block]
  switch -glob -- $ref {
    "db:*" {
      lassign [split [string range $ref 3 end] "/"] name pin
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco-patch: $name/$pin has no net"
      }
      return [$iterm getNet]
    }
    "new:*" {
      set name [string range $ref 4 end]
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $::new_nets $name]
    }
    "port:*" {
      set port [$block findBTerm [string range $ref 5 end]]
      if {$port eq "NULL"} {
        error "eco-patch: no port for $ref"
      }
      return [$port getNet]
    }
    default {
      error "eco-patch: constant or unknown reference $ref"
    }
  }
}

# Open the routing for an incremental change
remove_fillers
global_route -start_incremental

# Create the new registers and gates, unplaced for now
set created {}
foreach entry $registers {
  lassign $entry name master clock output
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco-patch: cannot create $name of $master"
  }
  [$inst findITerm QN] connect [net_of $output]
  dict set created $name $inst
}
foreach entry $cells {
  lassign $entry name master source
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco-patch: cannot create $name of $master"
  }
  dict set created $name $inst
}
foreach entry $pins {
  lassign $entry name pin ref
  set iterm [[dict get $created $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco-patch: $name has no pin $pin"
  }
  $iterm connect [net_of $ref]
}

# Move each changed pin onto its new cone, and keep the old nets for the sweep
set old_nets {}
set touched {}
foreach entry $sinks {
  lassign $entry name pin ref
  set inst [expr {[dict exists $created $name] ? [dict get $created $name] : [find_inst $name]}]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
    dict set touched [$old getName] 1
  }
  $iterm connect [net_of $ref]
}

# Sweep the cells that the old cones leave without loads. Registers,
# macros and the clock tree are never swept.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads_of $net] > 0 || [$net isSpecial]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] || [string match "clk*" [$inst getName]]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [loads_of [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial]} {
        dict set touched [$other getName] 1
        if {[$iterm isInputSignal]} {
          lappend queue [$other getName]
        }
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco-patch: [llength $removed] cells of the old cones swept"
set listing [open $results/eco_removed.txt w]
puts $listing [join [lsort $removed] "\n"]
close $listing

# Start each new cell beside the start cell that drives its deepest input,
# or else at the centre of the cells that it connects to
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed {}
dict for {name target} $anchors {
  set inst [dict get $created $name]
  $inst setLocation {*}[[find_inst $target] getLocation]
  $inst setPlacementStatus PLACED
  dict set placed $name 1
}
puts "eco-patch: [dict size $placed] new cells start beside the start cell that drives their deepest input"
for {set pass 0} {$pass < 20 && [dict size $placed] < [dict size $created]} {incr pass} {
  dict for {name inst} $created {
    if {[dict exists $placed $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set other_name [$neighbour getName]
        if {$neighbour eq $inst || [$neighbour isBlock]} {
          continue
        }
        if {[dict exists $start $other_name] || [dict exists $placed [string map {\\ ""} $other_name]]} {
          lassign [centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
if {[dict size $placed] < [dict size $created]} {
  error "eco-patch: [expr {[dict size $created] - [dict size $placed]}] new cells have no placed neighbour"
}

# Then draw each gate outside the new registers' cones to the weighted
# centre of all the cells on its nets, so that a gate between a start
# register and a far sink sits between them
set movable {}
dict for {name inst} $created {
  if {![dict exists $held $name]} {
    dict set movable $name $inst
  }
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $movable {
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {[llength $others] == 0 || [llength $others] > 40} {
        continue
      }
      set weight [expr {1.0 / [llength $others]}]
      foreach other $others {
        set neighbour [$other getInst]
        if {[$neighbour isBlock]} {
          continue
        }
        lassign [centre $neighbour] x y
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_w [expr {$sum_w + $weight}]
      }
    }
    if {$sum_w > 0} {
      $inst setLocation [expr {round($sum_x / $sum_w)}] [expr {round($sum_y / $sum_w)}]
    }
  }
}
puts "eco-patch: [dict size $movable] new gates drawn to the centre of their nets"

# Hang each new register on the clock leaf of the nearest start register of
# the same clock and edge, so that no clock buffer is added or moved
set stream [open $::env(ECO_CLOCK_PEERS)]
set peer_names {}
foreach name [split [string trim [read $stream]] "\n"] {
  dict set peer_names $name 1
}
close $stream
set ::candidates {}
foreach inst [$block getInsts] {
  if {![dict exists $peer_names [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [string match "clknet_leaf*" [$clock getName]]} {
    lappend ::candidates [list $inst [[$inst getMaster] getName] {*}[centre $inst]]
  }
}
puts "eco-patch: [llength $::candidates] start registers may lend their clock leaf"

proc nearest_candidate {inst prefix} {
  lassign [centre $inst] x y
  set best ""
  foreach candidate $::candidates {
    lassign $candidate other master ox oy
    if {![string match "${prefix}*" $master]} {
      continue
    }
    set gap [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return $best
}

# A register takes the leaf of a start register that its anchor feeds
# within three gates, where there is one, since those capture the same
# paths; else the nearest
proc fed_registers {anchor} {
  set found {}
  set frontier [list $anchor]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set other [$load getInst]
          if {[string match "SDF*" [[$other getMaster] getName]]} {
            dict set found [$other getName] $other
          } elseif {![$other isBlock]} {
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
foreach entry $registers {
  lassign $entry name master clock output
  set inst [dict get $created $name]
  regexp {^(SDF[HL])} $master -> prefix
  set peer ""
  if {[dict exists $anchors $name]} {
    set fed [fed_registers [find_inst [dict get $anchors $name]]]
    set saved $::candidates
    set ::candidates [lmap candidate $::candidates {expr {[dict exists $fed [[lindex $candidate 0] getName]] ? $candidate : [continue]}}]
    set peer [nearest_candidate $inst $prefix]
    set ::candidates $saved
  }
  if {$peer eq ""} {
    set peer [nearest_candidate $inst $prefix]
  }
  if {$peer eq ""} {
    error "eco-patch: no start register of $clock near $name"
  }
  set leaf [[$peer findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  set scan_enable [[$peer findITerm SE] getNet]
  [$inst findITerm SE] connect $scan_enable
  dict set touched [$scan_enable getName] 1
  puts "eco-patch: $name clocked from [$leaf getName], as [$peer getName]"
}

# Insert each new register into the top's chain of its clock, after the
# nearest chain flop. A flop followed by a lockup or a falling-edge flop,
# a synchronizer's first stage and a chain's last flop are passed over.
set ::chains {}
set ::edges {}
set stream [open $::env(ECO_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] chain position name edge
  dict lappend ::chains $chain $name
  dict set ::edges $name $edge
}
close $stream
proc eligible {chain index} {
  set names [dict get $::chains $chain]
  set name [lindex $names $index]
  set next [lindex $names [expr {$index + 1}]]
  expr {$index < [llength $names] - 1 && [dict get $::edges $name] eq "rise" && [dict get $::edges $next] eq "rise"
        && ![string match "scan_lockup*" $name] && ![string match "scan_lockup*" $next]
        && ![string match "*_sync.first*" $name] && [lsearch -exact $::clock_chains $chain] >= 0}
}
set ::clock_chains [split $::env(ECO_CHAIN_LIST) " "]
set inserted {}
foreach entry $registers {
  lassign $entry name master clock output
  set inst [dict get $created $name]
  lassign [centre $inst] x y
  set best ""
  foreach chain $::clock_chains {
    set names [dict get $::chains $chain]
    for {set index 0} {$index < [llength $names]} {incr index} {
      if {![eligible $chain $index]} {
        continue
      }
      lassign [centre [find_inst [lindex $names $index]]] ox oy
      set gap [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $chain $index]
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "eco-patch: no chain place for $name"
  }
  lassign $best chain index
  set names [dict get $::chains $chain]
  set next [find_inst [lindex $names [expr {$index + 1}]]]

  # The new flop takes the next flop's scan input, and feeds it
  set shift_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set touched [$shift_in getName] 1
  dict set touched [[[$inst findITerm QN] getNet] getName] 1
  dict set ::chains $chain [linsert $names [expr {$index + 1}] $name]
  dict set ::edges $name rise
  lappend inserted "$name\t$chain\tafter [lindex $names $index]"
  puts "eco-patch: $name joins chain $chain after [lindex $names $index], [format %.1f [expr {$best_gap / 1000.0}]] um away"
}

# Write the chain list again
set listing [open $results/scan_chains.tsv w]
puts $listing "# chain\tposition\tinstance\tedge"
dict for {chain names} $::chains {
  set position 0
  foreach name $names {
    puts $listing "$chain\t$position\t$name\t[dict get $::edges $name]"
    incr position
  }
}
close $listing

# Legalize the new cells into free rows with every start cell locked
global_connect
dict for {name info} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {name info} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $info 3]
  }
}
set moved 0
dict for {name info} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list {*}[$inst getLocation]] ne [lrange $info 0 1]} {
    puts "eco-patch: start cell $name moved"
    incr moved
  }
}
if {$moved} {
  error "eco-patch: $moved start cells moved in legalization"
}
dict for {name inst} $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

# Drop the wires of the touched nets only, and route them again
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco-patch: [dict size $created] cells added, [llength $removed] removed, $rerouted nets to route again"
global_route -end_incremental
set ::route_drc_report $::env(REPORTS_DIR)/7_eco_patch_drc.rpt
detailed_route -output_drc $::route_drc_report -verbose 1
source $::env(PROJECT_DIR)/flow/hooks/route_again.tcl
set left [drc_count $::route_drc_report]
if {$left > 0} {
  error "eco-patch: the route left $left violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Record the change
set record [open $results/eco_patch.tsv w]
puts $record "cells_added\t[dict size $created]"
puts $record "cells_removed\t[llength $removed]"
puts $record "nets_rerouted\t$rerouted"
foreach line $inserted {
  puts $record "chain\t$line"
}
close $record
set stream [open $results/eco_added.txt w]
dict for {name inst} $created {
  puts $stream [$inst getName]
}
close $stream
set stream [open $results/eco_nets.txt w]
dict for {name flag} $touched {
  if {[$block findNet $name] ne "NULL"} {
    puts $stream $name
  }
}
close $stream
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
puts "eco-patch: wrote 6_1_fill.odb for the finish stage"
