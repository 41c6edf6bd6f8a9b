# Clock branch of the port registers on the routed layout

# The tree builder gives the east strip's registers a branch of their own,
# and pads it with a run of single-load delay buffers to balance it against
# the rest of the tree by its placement estimate. Routed along the strip,
# that branch arrived 14 ps after the bulk of the registers at SS, and its
# port registers 36 ps after the mean arrival, against 33.875 ps. The same
# branch also clocks registers in the middle channel that exchange data
# with the slices, and those must stay with the slices' own registers.
#
# This stage gives the leaves that clock port registers a branch of their
# own, on the routed layout where the arrivals are known. Below the padding
# run above the latest port register, each node over those leaves is copied,
# the copy fed from above as many padding stages as bring the port registers
# within CLOCK_BRANCH_TARGET ps of the mean at the slow corner, and the port
# leaves move onto the copies. It acts only where the port leaves come late
# as a whole, and skips a stage only while they still arrive after the rest
# of the tree. A second run finds them within the target and leaves them
# alone.
if {![info exists ::env(CLOCK_BRANCH_TARGET)]} {
  puts "eco-clock: no target is set for this level, nothing to do"
  exit
}
set target $::env(CLOCK_BRANCH_TARGET)
set clock $::env(CLOCK_BRANCH_CLOCK)

# Load the routed level, the parasitics read for each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/hooks/clock_arrivals.tcl
set slow [lindex $::env(CORNERS) 0]
set ports [port_registers $clock]

# Mean and worst port register at each corner
proc port_skews {clock ports} {
  set found {}
  foreach corner $::env(CORNERS) {
    set latencies [clock_latencies $clock $corner]
    set mean [mean_latency $latencies]
    lassign [port_offset $latencies $ports $mean] offset pin
    puts [format "eco-clock: %s at %s, mean %.1f ps over %d registers, port register %s at %+.1f ps" \
      $clock $corner $mean [dict size $latencies] [get_full_name $pin] $offset]
    dict set found $corner [list $mean $offset $pin $latencies]
  }
  return $found
}
set before [port_skews $clock $ports]
lassign [dict get $before $slow] mean worst worst_pin latencies
set setup [worst_slack -max]
puts [format "eco-clock: worst setup slack %.1f ps, worst hold slack %.1f ps before" $setup [worst_slack -min]]
if {abs($worst) <= $target} {
  puts "eco-clock: every port register lies within $target ps of the mean, the final database stands"
  exit
}
if {$worst < 0} {
  puts "eco-clock: the furthest port register is early, which this stage cannot mend; the final database stands"
  exit
}

# Clock path of the latest port register, from its register up to the first
# cell that is not a buffer
set block [ord::get_db_block]
proc db_iterm {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set path {}
set net [[db_iterm $worst_pin] getNet]
while {1} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set buffer [$driver getInst]
  lappend path $buffer
  set net [[$buffer findITerm A] getNet]
}

# The run of padding: buffers whose input and output each drive only one
# load, both within 20 um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc apart {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  expr {double(abs($x0 - $x1) + abs($y0 - $y1)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set padding {}
foreach buffer $path {
  set in [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm Y] getNet]
  set in_loads [net_loads $in]
  set out_loads [net_loads $out]
  if {[llength $in_loads] != 1 || [llength $out_loads] != 1} {
    continue
  }
  set feeder [[net_driver $in] getInst]
  set load [[lindex $out_loads 0] getInst]
  if {[apart $feeder $buffer] > 20 || [apart $buffer $load] > 20} {
    continue
  }
  lappend padding $buffer
}

# Keep only the run that ends deepest, each buffer driving the one below
set run {}
foreach buffer $padding {
  if {[llength $run] && [[[lindex [net_loads [[$buffer findITerm Y] getNet]] 0] getInst] getName] ne [[lindex $run end] getName]} {
    break
  }
  lappend run $buffer
}
set padding $run
if {![llength $padding]} {
  puts "eco-clock: no padding above [get_full_name $worst_pin], the final database stands"
  exit
}

# The branch below the run, and the leaves in it that clock port registers.
# Those leaves get a branch of their own; the other registers, which
# exchange data with the partitions, stay on the padded one.
set port_names {}
foreach pin $ports {
  dict set port_names [get_full_name $pin] 1
}
proc sta_name {iterm} {
  get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# Registers a node clocks, and whether any, all or none of its leaves clock
# a port register
proc node_registers {inst} {
  set found {}
  foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
    set load [$iterm getInst]
    if {[is_repeater $load]} {
      lappend found {*}[node_registers $load]
    } elseif {![[$load getMaster] isBlock]} {
      lappend found [sta_name $iterm]
    }
  }
  return $found
}
proc node_kind {inst} {
  set kinds {}
  set direct {}
  foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
    set load [$iterm getInst]
    if {[is_repeater $load]} {
      set kind [node_kind $load]
      if {$kind ne "empty"} {
        dict set kinds $kind 1
      }
    } elseif {![[$load getMaster] isBlock]} {
      lappend direct [sta_name $iterm]
    }
  }

  # A leaf belongs to the port registers when they are at least half of it,
  # so that a scan chain's end among the channel's registers leaves its leaf
  # where it is
  if {[llength $direct]} {
    set port 0
    foreach name $direct {
      if {[dict exists $::port_names $name]} {
        incr port
      }
    }
    dict set kinds [expr {2 * $port >= [llength $direct] ? "port" : "none"}] 1
  }
  set kinds [dict keys $kinds]
  if {![llength $kinds]} {
    return empty
  }
  expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}
}
set head [[lindex [net_loads [[[lindex $padding 0] findITerm Y] getNet]] 0] getInst]
set strip {}
set rest {}
foreach name [node_registers $head] {
  dict set rest $name 1
}
proc port_leaves {inst} {
  set found {}
  foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
    set load [$iterm getInst]
    if {![is_repeater $load]} {
      continue
    }
    switch [node_kind $load] {
      port { lappend found $load }
      mixed { lappend found {*}[port_leaves $load] }
    }
  }
  return $found
}
foreach leaf [port_leaves $head] {
  foreach name [node_registers $leaf] {
    if {[dict exists $port_names $name]} {
      dict set strip $name 1
      dict unset rest $name
    }
  }
}

# Leaves of the padded branch that keep their registers, for the other
# registers of the port leaves to join
proc rest_leaves {inst} {
  set found {}
  foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
    set load [$iterm getInst]
    if {![is_repeater $load]} {
      continue
    }
    switch [node_kind $load] {
      none { lappend found $load }
      mixed { lappend found {*}[rest_leaves $load] }
    }
  }
  return $found
}
set rest_sinks {}
foreach leaf [rest_leaves $head] {
  foreach iterm [net_loads [[$leaf findITerm Y] getNet]] {
    if {![is_repeater [$iterm getInst]]} {
      lappend rest_sinks [list $iterm [[$leaf findITerm Y] getNet]]
    }
  }
}
if {![dict size $strip]} {
  puts "eco-clock: no leaf below [$head getName] clocks a port register alone, the final database stands"
  exit
}

# Offsets of the port leaves' registers and of the rest of the tree
set earliest $worst
set inside {}
set outside {}
dict for {pin latency} $latencies {
  set name [get_full_name $pin]
  if {[dict exists $strip $name]} {
    set earliest [expr {min($earliest, $latency - $mean)}]
    lappend inside $latency
  } elseif {![dict exists $rest $name] && $latency > $mean - 100} {
    lappend outside $latency
  }
}
set late_by [expr {[tcl::mathop::+ {*}$inside] / [llength $inside] - [tcl::mathop::+ {*}$outside] / [llength $outside]}]
puts [format "eco-clock: %d registers on port leaves and %d others below %s, under a run of %d padding buffers" \
  [dict size $strip] [dict size $rest] [$head getName] [llength $padding]]
puts [format "eco-clock: port leaves from %+.1f to %+.1f ps at %s, %.1f ps after the rest of the tree" \
  $earliest $worst $slow $late_by]

# Only leaves that come late as a whole get a branch, so that the bulk of
# the tree stays where it is, and they skip a stage only while they still
# arrive after the rest of the tree
if {$late_by < 5} {
  puts "eco-clock: the port leaves keep pace with the rest of the tree, the final database stands"
  exit
}

# Delay of each padding stage at the slow corner, its buffer and the wire to
# its load
proc arrival {iterm corner} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $name]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco-clock: no rising arrival at $name"
  }
  expr {($early + $late) / 2}
}
set skipped {}
set saving 0.0
foreach buffer $padding {
  if {$worst - $saving <= $target} {
    break
  }
  set load [lindex [net_loads [[$buffer findITerm Y] getNet]] 0]
  set stage [expr {[arrival $load $slow] - [arrival [$buffer findITerm A] $slow]}]
  if {$earliest - $saving - $stage < -$target || $late_by - $saving <= 0} {
    break
  }
  set saving [expr {$saving + $stage}]
  lappend skipped $buffer
  puts [format "eco-clock: the port leaves skip %s (%s), %.1f ps" [$buffer getName] [[$buffer getMaster] getName] $stage]
}
if {![llength $skipped]} {
  puts "eco-clock: no stage can be skipped within the target, the final database stands"
  exit
}

# Build the port leaves' branch: a copy of each node above them below the
# run, fed from above the skipped stages, with the port leaves moved onto it
remove_fillers
global_route -start_incremental
set before_places {}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [$inst getLocation]
}
set touched {}
set copies 0
proc touch {net} {
  dict set ::touched [$net getName] $net
}
# A register of a port leaf that is no port register, such as a channel
# register that takes a slice's output, joins the leaf of the padded branch
# whose nearest register lies closest to it, and stays with the slices
proc rehang_others {leaf} {
  foreach iterm [net_loads [[$leaf findITerm Y] getNet]] {
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [[$inst getMaster] isBlock] || [dict exists $::port_names [sta_name $iterm]]} {
      continue
    }
    set best ""
    set nearest 0
    foreach pair $::rest_sinks {
      lassign $pair sink net
      set gap [apart $inst [$sink getInst]]
      if {$best eq "" || $gap < $nearest} {
        set best $net
        set nearest $gap
      }
    }
    if {$best eq ""} {
      continue
    }
    touch [$iterm getNet]
    touch $best
    $iterm disconnect
    $iterm connect $best
    puts [format "eco-clock: %s joins %s, %.1f um from its nearest register" [$inst getName] [$best getName] $nearest]
  }
}

proc copy_node {inst feed} {
  set block [ord::get_db_block]
  set name "clkbuf_port_branch_$::copies"
  incr ::copies
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $copy
  }
  set net [odb::dbNet_create $block clknet_port_branch_[expr {$::copies - 1}]]
  $net setSigType CLOCK
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $net
  touch $feed
  touch $net
  puts "eco-clock: [$copy getName] copies [$inst getName]"
  foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
    set load [$iterm getInst]
    if {![is_repeater $load]} {
      continue
    }
    switch [node_kind $load] {
      port {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        puts "eco-clock: [$load getName] moves onto [$copy getName]"
        rehang_others $load
      }
      mixed {
        copy_node $load $net
      }
    }
  }
}
copy_node $head [[[lindex $skipped end] findITerm A] getNet]
global_connect

# Legalize the copies; neighbours may move, and their nets are routed again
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
      touch $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco-clock: [dict size $touched] nets to route again"
global_route -end_incremental
set ::route_drc_report $::env(REPORTS_DIR)/7_eco_clock_drc.rpt
detailed_route -output_drc $::route_drc_report -verbose 1
source $::env(PROJECT_DIR)/flow/hooks/route_again.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Keep the change only if it routed clean and brought the slow corner's
# port registers nearer the mean, none past the limit at another corner
set left [drc_count $::route_drc_report]
if {$left > 0} {
  puts "eco-clock: the route left $left violations, the final database stands"
  exit
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_clock.spef
read_parasitics $::env(RESULTS_DIR)/7_eco_clock.spef
set after [port_skews $clock $ports]
set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
set new_setup [worst_slack -max]
set kept [expr {abs([lindex [dict get $after $slow] 1]) < abs($worst) && $new_setup >= min($setup, 0)}]
dict for {corner figures} $after {
  if {abs([lindex $figures 1]) > $limit} {
    set kept 0
  }
}
puts [format "eco-clock: worst setup slack %.1f ps, worst hold slack %.1f ps after" $new_setup [worst_slack -min]]
if {$kept} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  close [open $::env(RESULTS_DIR)/7_eco_clock.changed w]
  puts "eco-clock: the port leaves skip [llength $skipped] padding stages, wrote 6_1_fill.odb for the finish stage"
} else {
  puts "eco-clock: the change brought the port registers no nearer the mean, or cost setup, the final database stands"
}
