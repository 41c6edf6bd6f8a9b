# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set period_ps [expr {$mode eq "func" ? 677.5 : 5000.0}]

proc result {args} {
  puts "flat-timing: RESULT $::mode [join $args]"
}

# Read the corner's libraries and the three levels
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design veq_top
puts "flat-timing: linked veq_top, [llength [get_cells -hierarchical *]] instances"

# Read each level's parasitics into its instances
foreach {path spef} $::env(FLAT_SPEF) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  puts "flat-timing: parasitics of [expr {$path eq "-" ? "veq_top" : $path}] from $spef"
}

# Read the constraints behind the tree, so that port budgets count from the
# mean clock arrival of this layout as sign-off counts them
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Set the ADC's full output window at both corners, because each Liberty
# view holds only one bound (237 ps slow, 60 ps fast)
set adc_out [get_pins u_adc/dout*]
if {$mode eq "func"} {
  set_assigned_delay -cell -min -from [get_pins u_adc/clk_div] -to $adc_out 60
  set_assigned_delay -cell -max -from [get_pins u_adc/clk_div] -to $adc_out 237
  puts "flat-timing: u_adc clk_div to dout set to 60 ps early, 237 ps late on [llength $adc_out] pins"
}

# Worst slack and failing endpoints of one side
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  set slacks [lmap end $ends {get_property $end slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

proc failing {delay} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
}

# Setup and hold
foreach {check delay} {setup max hold min} {
  set slack [worst $delay]
  if {$slack eq ""} {
    result $check none
  } else {
    result $check [format %.2f $slack] [failing $delay]
  }
}
report_checks -path_delay max -group_path_count 3 -format full_clock -digits 2 > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 2 >> $::env(FLAT_REPORT)

# ADC window at the capture flops, both bounds
if {$mode eq "func"} {
  foreach {bound delay} {late max early min} {
    set slack [worst $delay -through $adc_out]
    result adc_$bound [expr {$slack eq "" ? "none" : [format %.2f $slack]}]
  }
  report_checks -through $adc_out -path_delay min_max -format full_clock -digits 2 >> $::env(FLAT_REPORT)
}

# Registers a pin reaches, scan inputs and chain ends aside
proc next_endpoints {pin} {
  set found {}
  foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
    if {[get_full_name $endpoint] eq [get_full_name $pin]} continue
    if {[regexp {(^|/)(SI|SE)$} [get_full_name $endpoint]]} continue
    if {[regexp {^scan_out\[} [get_full_name $endpoint]]} continue
    lappend found $endpoint
  }
  return $found
}

# One-cycle hop between two points, as a timed path
proc hop_cycles {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return 0
  }
  # Count cycles without the capture clock's latency, which can exceed half a
  # period behind the top's tree
  set path_end [lindex $ends 0]
  set required [expr {([$path_end data_required_time] - [$path_end target_clk_delay]) * 1e12}]
  return [expr {int(floor($required / $::period_ps + 0.5))}]
}

# Transmit feedthrough: three tx_clk registers from each input bit to its
# output bit, every hop in one cycle
if {$mode eq "func"} {
  set bits 0
  set bad 0
  foreach port [get_ports {tx_in_data[*] tx_in_valid}] {
    set in_name [get_name $port]
    set out_name [string map {tx_in_ tx_out_} $in_name]
    set from $port
    set chain {}
    set problem ""
    for {set stage 1} {$stage <= 4 && $problem eq ""} {incr stage} {
      set endpoints [next_endpoints $from]
      if {[llength $endpoints] != 1} {
        set problem "stage $stage reaches [llength $endpoints] endpoints"
        break
      }
      set endpoint [lindex $endpoints 0]
      set cycles [hop_cycles $from $endpoint]
      if {$cycles != 1} {
        set problem "stage $stage hop takes $cycles cycles"
        break
      }
      if {[string first / [get_full_name $endpoint]] < 0} {
        if {[get_full_name $endpoint] ne $out_name} {
          set problem "stage $stage reaches port [get_full_name $endpoint]"
        }
        break
      }
      set cell [get_cells -of_objects $endpoint]
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      set clocks [expr {$clock_pin eq "" ? "" : [lmap clock [get_property $clock_pin clocks] {get_name $clock}]}]
      if {$clocks ne "tx_clk"} {
        set problem "[get_full_name $cell] is clocked by '$clocks'"
        break
      }
      lappend chain [get_full_name $cell]
      set from [get_pins -of_objects $cell -filter "direction == output"]
    }
    if {$problem eq "" && [llength $chain] != 3} {
      set problem "[llength $chain] registers"
    }
    incr bits
    if {$problem ne ""} {
      incr bad
      if {$bad <= 10} {
        puts "flat-timing: $in_name to $out_name: $problem ([join $chain { }])"
      }
    } elseif {$bits == 1} {
      puts "flat-timing: $in_name to $out_name through [join $chain {, }]"
    }
  }
  result transmit $bits $bad
}

puts "flat-timing: done"
