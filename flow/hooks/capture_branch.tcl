# Falling-edge capture branch

# The tree builder balances the ADC's capture flops with every other sink,
# hundreds of ps behind the eye. Their branch is cut off the tree where it
# joins it and hung on its own buffer at the root, which puts them near
# CAPTURE_LATENCY.
set block [ord::get_db_block]
set half [expr {[get_property [get_clocks rx_clk] period] / 2}]

proc sta_pin {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  get_pins "$name/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_clock_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Capture flops and their mean latency from the falling edge. The scan
# stitch's lockup flops also take the falling edge, but belong on the main
# tree.
set capture {}
set total 0.0
foreach cell [all_registers -cells -edge_triggered -fall_clock rx_clk] {
  set inst [$block findInst [get_full_name $cell]]
  if {[string match "scan_lockup_*" [$inst getName]]} {
    continue
  }
  dict set capture $inst 1
  set total [expr {$total + [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise] - $half}]
}
set count [dict size $capture]
set latency [expr {$total / $count}]

# Nets that serve capture flops alone, from the leaves up
set exclusive {}
set pending [lsort -unique [lmap inst [dict keys $capture] {[$inst findITerm CLK] getNet}]]
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    if {[dict exists $exclusive $net]} {
      continue
    }
    set only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $capture $inst]} {
        continue
      }
      set out "NULL"
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set out [$term getNet]
        }
      }
      if {![is_clock_repeater $inst] || $out eq "NULL" || ![dict exists $exclusive $out]} {
        set only 0
        break
      }
    }
    if {!$only} {
      continue
    }
    dict set exclusive $net 1
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_clock_repeater [$driver getInst]]} {
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend next [$term getNet]
        }
      }
    }
  }
  set pending [lsort -unique $next]
}

# The branch heads are the inputs that join an exclusive net to the rest
set heads {}
dict for {net _} $exclusive {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_clock_repeater [$driver getInst]]} {
    continue
  }
  foreach term [[$driver getInst] getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![dict exists $exclusive [$term getNet]]} {
      lappend heads $term
    }
  }
}
puts [format "capture: %d flops at %.1f ps, %d branch heads" $count $latency [llength $heads]]

# Hang every head on one new cell at the tree's root, a buffer or an
# inverter as the head's own path inverts, so that the branch starts at the
# multiplexer and its heads stay level with each other
proc root_of {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_clock_repeater [$driver getInst]]} {
      return [list $net $inversions]
    }
    if {[string match "*INV*" [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
  }
}

set sides {}
foreach head $heads {
  lassign [root_of [$head getNet]] root inversions
  dict lappend sides [expr {$inversions % 2}] $head
}
set source [[net_driver $root] getInst]
dict for {inverted members} $sides {
  set master [expr {$inverted ? "INVx11_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  set name [expr {$inverted ? "capture_root_inverted" : "capture_root"}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}[$source getLocation]
  $cell setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_clk]
  [$cell findITerm A] connect $root
  [$cell findITerm Y] connect $branch
  foreach head $members {
    $head disconnect
    $head connect $branch
  }
  puts "capture: [llength $members] branch heads moved to $name behind [$root getName]"
}
estimate_parasitics -placement

set total 0.0
dict for {inst _} $capture {
  set total [expr {$total + [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise] - $half}]
}
puts [format "capture: %d flops now at %.1f ps, aimed at %s ps" $count [expr {$total / $count}] $::env(CAPTURE_LATENCY)]
