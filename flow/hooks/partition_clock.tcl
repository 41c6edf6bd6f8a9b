# Partition clock pins

# The tree builder leaves the partitions' clock pins 20 to 40 ps early
# against the top's registers, taking their views' insertion for less than
# the port registers inside see. Each pin is delayed by buffers so that both
# sides of every partition port are clocked together.
set block [ord::get_db_block]

# Largest insertion of a view's clock pin at its smallest input slew
proc view_insertion {master pin} {
  if {[info exists ::view_insertions($master)]} {
    return $::view_insertions($master)
  }
  foreach lib $::env(SLOW_MACRO_LIBS) {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]} {
      continue
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      set start [string first "pin($pin)" $text]
    }
    set body [string range $text $start [expr {$start + 20000}]]
    if {[regexp {max_clock_tree_path;.*?values\s*\(\s*"([0-9.]+),} $body -> value]} {
      set ::view_insertions($master) $value
      return $value
    }
  }
  error "clock: no max_clock_tree_path for $master/$pin in SLOW_MACRO_LIBS"
}

proc pin_arrival {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  get_property [get_pins "$name/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Mean clock arrival of the top's registers that exchange data with a
# partition, across its data pins
proc exchange_target {inst} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/*] {
    if {[regexp {^(rx_clk|scan_)} [get_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  }
  set values {}
  foreach cell [lsort -unique $cells] {
    if {![string match "SDF*" [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_name $pin] eq "CLK"} {
        set clock_pin $pin
      }
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    error "clock: no top register exchanges data with [$inst getName]"
  }
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]
}

# Delay each partition's clock pin, one buffer at a time, and keep the count
# that brings the pin's arrival plus the view's insertion nearest the mean
# of the top registers on its ports. Aiming at the mean of every top register
# left the slices' port registers 15 ps after their neighbours in the top,
# which lie in the early half of the tree.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "veq_*" [[$inst getMaster] getName]]} {
    lappend partitions $inst
  }
}
set step 0
foreach inst $partitions {
  set master [[$inst getMaster] getName]
  lassign [exchange_target $inst] target registers
  set iterm [$inst findITerm rx_clk]
  set insertion [view_insertion $master rx_clk]
  set before [pin_arrival $iterm]
  set box [$iterm getBBox]

  # Move a late pin up past its leaf buffer where that brings it nearer the
  # target, since the tree builder can tap it later than its registers need.
  # A buffer left without loads goes. The nets above the leaves are trunks
  # with a non-default rule, which the estimate reads some 30 ps late, and a
  # pin hung on one came out 22 ps early, with a slower edge into the
  # partition.
  for {set level 0} {$level < 1 && [pin_arrival $iterm] + $insertion > $target} {incr level} {
    set error [expr {[pin_arrival $iterm] + $insertion - $target}]
    set net [$iterm getNet]
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      break
    }
    set feed "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set feed [$other getNet]
      }
    }
    $iterm disconnect
    $iterm connect $feed
    estimate_parasitics -placement
    if {abs([pin_arrival $iterm] + $insertion - $target) >= $error} {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      break
    }
    puts [format "clock: %s/rx_clk moved above %s to %.1f ps" [$inst getName] [$driver getName] [pin_arrival $iterm]]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }

  while {[pin_arrival $iterm] + $insertion < $target && [pin_arrival $iterm] - $before < 80.0} {
    set short [expr {$target - [pin_arrival $iterm] - $insertion}]
    set feed [$iterm getNet]
    set name "partition_clock_delay_$step"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    estimate_parasitics -placement

    # Take the last buffer out again where it overshoots by more than the
    # pin was short
    set over [expr {[pin_arrival $iterm] + $insertion - $target}]
    puts [format "clock: %s/rx_clk behind %s at %.1f ps" [$inst getName] $name [pin_arrival $iterm]]
    if {$over > $short} {
      $iterm disconnect
      $iterm connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set_dont_touch [get_cells $name]
    incr step
  }
  puts [format "clock: %s/rx_clk from %.1f to %.1f ps, with %.1f ps inside, against %.1f ps at %d top registers" \
    [$inst getName] $before [pin_arrival $iterm] $insertion $target $registers]
}
global_connect
