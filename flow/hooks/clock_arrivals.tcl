# Clock arrivals as sign-off measures them

# Sign-off takes a register's clock arrival midway between its early and
# late latency, at the edge that the register captures on, so a falling-edge
# register counts from the falling edge. Its mean counts every register of
# the clock, the ADC's falling-edge capture flops too, which sit about 250 ps
# before the rest. The layout tool's session reads the latest arrival and
# leaves the falling-edge registers out of the port budgets' mean, so its
# figures came out 20 to 35 ps later than sign-off's. These procs give the
# flow sign-off's figures, from a session with the routed parasitics read
# for each corner.

# Edge that a register captures on, from its master
proc capture_edge {master} {
  switch -glob $master {
    SDFH* - DFFH* - DHL* - ICG* { return rise }
    SDFL* - DFFL* - DLL* { return fall }
  }
  error "clock: no capture edge known for $master"
}

# Registers of a clock that sign-off counts: no macro, no clock gate and no
# register whose output is a clock
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend sinks $pin [capture_edge $master]
    }
  }
  return $sinks
}

# Latency of each sink at one corner, in ps: {pin latency ...}
proc clock_latencies {clock corner} {
  set period [get_property [get_clocks $clock] period]
  set latencies {}
  foreach {pin edge} [clock_sinks $clock] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set mark [expr {$edge eq "rise" ? "r" : "f"}]
    set found 0
    foreach {source offset} [list {\^} 0 v [expr {$period / 2}]] {
      set pattern "\\($clock $source\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
      if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        continue
      }
      set early [expr {$edge eq "rise" ? $rise_early : $fall_early}]
      set late [expr {$edge eq "rise" ? $rise_late : $fall_late}]
      if {$early eq "---"} {
        continue
      }
      lappend latencies $pin [expr {($early + $late) / 2 - $offset}]
      set found 1
      break
    }
    if {!$found} {
      error "clock: no $edge arrival of $clock at [get_full_name $pin] at $corner"
    }
  }
  return $latencies
}

proc mean_latency {latencies} {
  expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}
}

# Registers of a clock that launch to an output or capture from an input,
# the clock ports left out
proc port_registers {clock} {
  set clock_ports {}
  foreach each [all_clocks] {
    foreach source [get_property $each sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set cells [concat \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] \
    [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
  set names [lsort -unique [lmap cell $cells {get_full_name $cell}]]
  set found {}
  foreach {pin edge} [clock_sinks $clock] {
    if {[get_full_name [get_cells -of_objects $pin]] in $names} {
      lappend found $pin
    }
  }
  return $found
}

# Worst offset of the port registers from the mean, in ps: {offset pin}
proc port_offset {latencies ports mean} {
  set worst {0 ""}
  foreach pin $ports {
    if {![dict exists $latencies $pin]} {
      continue
    }
    set offset [expr {[dict get $latencies $pin] - $mean}]
    if {abs($offset) > abs([lindex $worst 0])} {
      set worst [list $offset $pin]
    }
  }
  return $worst
}
