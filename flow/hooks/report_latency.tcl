# Clock latency by sink group

proc latency_summary {label pins offset} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6} {
      lappend values [expr {$arrival - $offset}]
    }
  }
  if {![llength $values]} {
    return
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "latency: %-34s %6d pins  min %6.1f  mean %6.1f  max %6.1f" \
    $label [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# Registers by clock and edge, falling edges counted from the falling edge
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  set half [expr {[get_property $clock period] / 2}]
  latency_summary "$name rising-edge registers" [all_registers -rise_clock $clock -edge_triggered -clock_pins] 0
  latency_summary "$name falling-edge registers" [all_registers -fall_clock $clock -edge_triggered -clock_pins] $half
}

# Clock pins of memories and partitions
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rx_clk clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      set name [string map {[ \\[ ] \\]} [$inst getName]]
      set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      latency_summary "[$inst getName]/[[$iterm getMTerm] getName]" $pin 0
    }
  }
}
