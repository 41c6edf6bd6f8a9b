# Clock latency by sink group, as sign-off measures it

source $::env(PROJECT_DIR)/flow/hooks/clock_arrivals.tcl

proc latency_line {label values} {
  if {![llength $values]} {
    return
  }
  set values [lsort -real $values]
  puts [format "latency: %-38s %6d pins  min %6.1f  mean %6.1f  max %6.1f" \
    $label [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# Registers of each clock, midway between early and late, falling-edge
# registers counted from the falling edge, and the port registers' offset
# from the mean of them all
foreach clock [all_clocks] {
  if {[get_property $clock is_generated] || [get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set ports [port_registers $name]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set latencies [clock_latencies $name $corner]
    if {![dict size $latencies]} {
      continue
    }
    set edges {}
    foreach {pin edge} [clock_sinks $name] {
      dict set edges $pin $edge
    }
    foreach edge {rise fall} {
      set values {}
      dict for {pin latency} $latencies {
        if {[dict get $edges $pin] eq $edge} {
          lappend values $latency
        }
      }
      latency_line "$name $corner $edge-edge registers" $values
    }
    set mean [mean_latency $latencies]
    lassign [port_offset $latencies $ports $mean] offset pin
    puts [format "latency: %s %s mean %.1f ps over %d registers; %d port registers, furthest %s at %+.1f ps" \
      $name $corner $mean [dict size $latencies] [llength $ports] [expr {$pin eq "" ? "none" : [get_full_name $pin]}] $offset]
  }
}

# Clock pins of memories and partitions
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rx_clk clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      if {[regexp {\^\) r (\S+):(\S+)} $text -> early late] && $early ne "---"} {
        latency_line "[$inst getName]/[[$iterm getMTerm] getName] $corner" [list [expr {($early + $late) / 2}]]
      }
    }
  }
}
