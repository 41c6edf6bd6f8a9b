# Repair of what the functional ECO changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Read what the patch added and touched
proc read_list {path} {
  set stream [open $path]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}
set added {}
foreach name [read_list $results/eco_added.txt] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set added $name $inst
  }
}
set open_nets {}
foreach name [read_list $results/eco_nets.txt] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![string match "clknet*" $name]} {
    dict set open_nets $name $net
  }
}
puts "eco-repair: [dict size $added] added cells, [dict size $open_nets] touched nets open to the repair"

# Drivers of the touched nets may take the low threshold voltage, whose
# cells have the same footprint, so that nothing moves
set swapped 0
dict for {name net} $open_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $added [$inst getName]] || ![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
      continue
    }
    set lvt [[ord::get_db] findMaster $faster]
    if {$lvt ne "NULL" && [$lvt getWidth] == [[$inst getMaster] getWidth]} {
      $inst swapMaster $lvt
      incr swapped
    }
  }
}
puts "eco-repair: $swapped drivers of touched nets take the low threshold voltage"

# Hold every other cell and net, so that the repair works only on the change
set before {}
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {![dict exists $added $name] && ![[$inst getMaster] isFiller] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Slew and load with scan_en free, as the base ECO judges them
proc scan_en_free {free} {
  set port [get_ports -quiet scan_en]
  if {$free} {
    unset_case_analysis $port
  } else {
    set_case_analysis 0 $port
  }
}
proc electrical_misses {} {
  scan_en_free 1
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  scan_en_free 0
  return $count
}
# Hold is repaired only where it misses: a margin pads the start's own ends
# that meet hold narrowly, 2,013 of them in eco-clip-10's second round
set hold_margin 0
set setup [worst_slack -max]
set hold [worst_slack -min]
set electrical [electrical_misses]
puts [format "eco-repair: worst setup slack %.1f, worst hold slack %.1f, %d slew and load misses" $setup $hold $electrical]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if {$setup >= 0 && $hold >= $hold_margin && $electrical == 0} {
  puts "eco-repair: nothing to repair, the final database stands"
  exit
}

# Repair on the extracted wires, then legalize the new cells only
remove_fillers
global_route -start_incremental
if {$electrical > 0} {
  scan_en_free 1
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  scan_en_free 0
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 2 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $added $name] && [$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}

# Route the nets of every new, moved or resized cell again
set touched {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] eq [list $x $y $master]} {
      continue
    }
    if {![dict exists $added $name] && [list {*}[$inst getLocation]] ne [list $x $y]} {
      error "eco-repair: start cell $name moved"
    }
  } else {
    lappend new_cells $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco-repair: [llength $new_cells] cells added by the repair, [dict size $touched] nets to route again"
global_route -end_incremental
set ::route_drc_report $::env(REPORTS_DIR)/7_eco_repair_drc.rpt
detailed_route -output_drc $::route_drc_report -verbose 1
source $::env(PROJECT_DIR)/flow/hooks/route_again.tcl
set left [drc_count $::route_drc_report]
if {$left > 0} {
  error "eco-repair: the route left $left violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Judge the result on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_eco_repair.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/7_eco_repair.spef
}
puts [format "eco-repair: worst setup slack %.1f, worst hold slack %.1f, %d slew and load misses after the repair" \
  [worst_slack -max] [worst_slack -min] [electrical_misses]]

# Record the repair's cells beside the patch's
set stream [open $results/eco_added.txt a]
foreach name $new_cells {
  puts $stream $name
}
close $stream
set stream [open $results/eco_nets.txt a]
dict for {name net} $touched {
  puts $stream $name
}
close $stream
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
close [open $results/7_eco_repair.changed w]
puts "eco-repair: wrote 6_1_fill.odb for the finish stage"
