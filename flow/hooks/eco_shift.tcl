# Shift-mode hold ECO at the chain heads

# The flow times the functional mode only, so the hold of a scan input in
# shift is met by the fixed delay buffers of the scan stitch alone. Shift
# times the tester's launch from the mean arrival of the scan clock, which
# reaches the late leaves of the top 80 ps after it at FF, and the head of
# chain 21 was left 4 ps short. Buffers added before the clock tree moved the
# tree, so the heads that miss a margin get delay buffers here, on the routed
# layout, where the tree stays as it is.
if {![info exists ::env(ECO_SHIFT_HOLD_MARGIN)]} {
  puts "eco-shift: no margin is set for this level, nothing to do"
  exit
}
set margin $::env(ECO_SHIFT_HOLD_MARGIN)

# Load the routed level under its shift constraints, with the parasitics
# read for each corner before the port budgets take the mean arrival
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 7_eco_shift.sdc
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_shift.sdc
set_propagated_clock [all_clocks]

# Worst hold slack from each scan input, over the corners
proc head_slacks {} {
  set slacks {}
  foreach port [get_ports scan_in*] {
    set worst ""
    foreach corner $::env(CORNERS) {
      foreach path [find_timing_paths -from $port -path_delay min -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_property $path endpoint]]
        }
      }
    }
    if {$worst ne ""} {
      dict set slacks [get_full_name $port] $worst
    }
  }
  return $slacks
}
set before [head_slacks]
set short {}
dict for {port worst} $before {
  lassign $worst slack endpoint
  puts [format "eco-shift: %s to %s, hold slack %.2f ps" $port [get_full_name $endpoint] $slack]
  if {$slack < $margin} {
    dict set short $port $worst
  }
}
if {![dict size $short]} {
  puts "eco-shift: every scan input meets hold by $margin ps, the final database stands"
  exit
}

# Note each cell's place, to find what the legalization moves
set block [ord::get_db_block]
set before_places {}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

# Put delay buffers in front of each short chain head. A BUFx2 gives at
# least 10 ps at FF.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set touched {}
set added 0
dict for {port worst} $short {
  lassign $worst slack endpoint
  set pin_name [get_full_name $endpoint]
  set instance_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set terminal [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
  set head [$block findInst $instance_name]
  set iterm [$head findITerm $terminal]
  set net [$iterm getNet]
  dict set touched [$net getName] $net
  set count [expr {int(ceil(($margin - $slack) / 10.0))}]
  regexp {\[([0-9]+)\]} $port -> chain
  lassign [$head getLocation] x y
  set feed $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set name "eco_scan_in_delay_${chain}_$stage"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $buffer setDoNotTouch 1
    set feed $out
    incr added
  }
  $iterm disconnect
  $iterm connect $feed
  puts [format "eco-shift: %d delay buffers ahead of %s, hold slack %.2f ps" $count $pin_name $slack]
}
global_connect

# Legalize the new buffers. Holding every other cell left no site for them
# beside the head of chain 21, so neighbours may move, and their nets are
# routed again.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name] && [dict get $before_places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco-shift: [dict size $touched] nets to route again"

# Route the changed nets again, then fill
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set ::route_drc_report $::env(REPORTS_DIR)/7_eco_shift_drc.rpt
detailed_route -output_drc $::route_drc_report -verbose 1
source $::env(PROJECT_DIR)/flow/hooks/route_again.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Keep the change only if it routed clean and every short head gained
set left [drc_count $::route_drc_report]
if {$left > 0} {
  puts "eco-shift: the route left $left violations, the final database stands"
  exit
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_shift.spef
read_parasitics $::env(RESULTS_DIR)/7_eco_shift.spef
set after [head_slacks]
set gained 1
dict for {port worst} $short {
  set old [lindex $worst 0]
  set new [lindex [dict get $after $port] 0]
  puts [format "eco-shift: %s hold slack %.2f ps before, %.2f ps after" $port $old $new]
  if {$new <= $old} {
    set gained 0
  }
}
set worst_setup [worst_slack -max]
puts [format "eco-shift: worst shift setup slack %.1f ps after" $worst_setup]
if {$gained && $worst_setup >= 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  close [open $::env(RESULTS_DIR)/7_eco_shift.changed w]
  puts "eco-shift: $added delay buffers, wrote 6_1_fill.odb for the finish stage"
} else {
  puts "eco-shift: the change gained nothing, the final database stands"
}
