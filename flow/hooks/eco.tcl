# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [expr {[total_negative_slack -max] + [total_negative_slack -min]}]
puts [format "eco: worst setup slack %.1f, worst hold slack %.1f" $setup $hold]

if {$setup >= 0 && $hold >= 0} {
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
  if {[info exists ::env(ECO_BUFFERING)]} {
    repair_timing_helper -setup
  } else {
    repair_timing -setup -setup_margin 2 -sequence sizeup,swap,vt_swap -skip_last_gasp -verbose
  }

  # Repair only the ends that miss hold. At a margin of 0 the repair also
  # pads every end that meets hold narrowly, which put 2,740 buffers into the
  # routed top and left the router short of room.
  repair_timing -hold -hold_margin -0.01 -verbose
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
  # take only costs setup
  set left [drc_count $::route_drc_report]
  if {$left > 0} {
    puts "eco: the route left $left violations, the final database stands"
    exit
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_eco.spef
  read_spef $::env(RESULTS_DIR)/7_eco.spef
  set new_setup [worst_slack -max]
  set new_hold [worst_slack -min]
  puts [format "eco: worst setup slack %.1f, worst hold slack %.1f after the repair" $new_setup $new_hold]
  set new_tns [expr {[total_negative_slack -max] + [total_negative_slack -min]}]
  puts [format "eco: total negative slack %.1f before, %.1f after" $tns $new_tns]
  set before [expr {min($setup, 0) + min($hold, 0)}]
  set after [expr {min($new_setup, 0) + min($new_hold, 0)}]
  if {$after > $before + 0.5 || ($after >= $before - 0.5 && $new_tns > $tns + 1.0)} {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    close [open $::env(RESULTS_DIR)/7_eco.changed w]
    puts "eco: wrote 6_1_fill.odb for the finish stage"
  } else {
    puts "eco: the repair gained nothing, the final database stands"
  }
}
