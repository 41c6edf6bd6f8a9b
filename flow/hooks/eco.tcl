# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Read the parasitics for each corner: read once, the fast corner's hold
# repair worked on the estimate
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [expr {[total_negative_slack -max] + [total_negative_slack -min]}]
puts [format "eco: worst setup slack %.1f, worst hold slack %.1f" $setup $hold]

# Slew and load on the extracted wires. The repair at placement judges a
# net by its estimate, and a routed detour can exceed it: one scan hop of
# 90 um at the top was laid as 46 fF of wire and reached 469 ps of slew
# against 320. Slew is judged with scan_en free: held at 0 by the
# functional constraints, its nets get no slew here, while sign-off found
# 14 scan-enable pins of the top over the limit.
# Every level's functional constraints hold scan_en at 0
proc scan_en_free {free} {
  set port [get_ports -quiet scan_en]
  if {![llength $port]} {
    return
  }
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
set electrical [electrical_misses]
puts "eco: $electrical slew and load misses"

# Hold margin of the repair, in ps. The default repairs only the ends that
# miss hold: at a margin of 0 the repair also pads every end that meets hold
# narrowly, which put 2,740 buffers into an early routed top and left the
# router short of room. A level may ask for a margin where sign-off's
# extraction reads hold a few ps below the flow's.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : -0.01}]

if {$setup >= 0 && $hold >= $hold_margin && $electrical == 0} {
  puts "eco: nothing to repair, the final database stands"
} else {
  set block [ord::get_db_block]

  # Note each cell's place and master, to find what the repair touched
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair on the extracted parasitics, then legalize. Unless a level asks
  # for buffering, cells are only sized and swapped, since a repair that also
  # buffers rerouted the crowded strips round the top and lost hundreds of ps
  # there.
  remove_fillers
  global_route -start_incremental
  if {$electrical > 0} {
    scan_en_free 1
    repair_design -verbose
    scan_en_free 0
  }
  if {[info exists ::env(ECO_BUFFERING)]} {
    repair_timing_helper -setup
  } else {
    repair_timing -setup -setup_margin 2 -sequence sizeup,swap,vt_swap -skip_last_gasp -verbose
  }

  repair_timing -hold -hold_margin $hold_margin -verbose
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement

  # Drop the wires of every net on a new, moved or resized cell, so that
  # the router lays them again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental

  # Route and fill
  set ::route_drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
  detailed_route -output_drc $::route_drc_report -verbose 1
  source $::env(PROJECT_DIR)/flow/hooks/route_again.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Keep the change only if it routed clean and the worst misses shrank, or
  # held while the total shrank, since a hold repair that the ports cannot
  # take only costs setup. A repair of slew or load is kept where it left
  # fewer of those misses and the worst timing misses held.
  set left [drc_count $::route_drc_report]
  if {$left > 0} {
    puts "eco: the route left $left violations, the final database stands"
    exit
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_eco.spef
  read_parasitics $::env(RESULTS_DIR)/7_eco.spef
  set new_setup [worst_slack -max]
  set new_hold [worst_slack -min]
  puts [format "eco: worst setup slack %.1f, worst hold slack %.1f after the repair" $new_setup $new_hold]
  set new_tns [expr {[total_negative_slack -max] + [total_negative_slack -min]}]
  puts [format "eco: total negative slack %.1f before, %.1f after" $tns $new_tns]
  set new_electrical [electrical_misses]
  puts "eco: $electrical slew and load misses before, $new_electrical after"
  set floor [expr {max($hold_margin, 0)}]
  set before [expr {min($setup, 0) + min($hold - $floor, 0)}]
  set after [expr {min($new_setup, 0) + min($new_hold - $floor, 0)}]
  set timing_gain [expr {$after > $before + 0.5 || ($after >= $before - 0.5 && $new_tns > $tns + 1.0)}]
  set electrical_gain [expr {$new_electrical < $electrical && $after >= $before - 0.5}]
  if {($timing_gain && $new_electrical <= $electrical) || $electrical_gain} {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    close [open $::env(RESULTS_DIR)/7_eco.changed w]
    puts "eco: wrote 6_1_fill.odb for the finish stage"
  } else {
    puts "eco: the repair gained nothing, the final database stands"
  }
}
