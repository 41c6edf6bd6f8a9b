# Cells open to the threshold-voltage swap

# Read a database and constraints from anywhere, as load_design does from
# the results folder
proc vt_load {odb sdc} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  read_sdc $sdc
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(LAYER_PARASITICS_FILE)
}

# Give the master one flavour up, or NULL: LVT to RVT, same footprint
proc vt_higher_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} higher]} {
    return NULL
  }
  set swap [[ord::get_db] findMaster $higher]
  if {$swap eq "NULL" || [$swap getWidth] != [$master getWidth] || [$swap getHeight] != [$master getHeight]} {
    return NULL
  }
  return $swap
}

proc vt_is_register {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [$master getName]
}

proc vt_is_clock_gate {master} {
  regexp {^ICG} [$master getName]
}

# Give a timing cell's name in the database; the design itself has none
proc vt_db_name {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst getName]
}

proc vt_on_clock {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}
}

# Name the cells that never swap, with the rule that holds each
proc vt_held_cells {} {
  set held {}
  set block [ord::get_db_block]

  # Clock network: tree buffers, clock gates and any gate that a clock
  # passes. A register is a sink only, and stays open.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set register [vt_is_register $master]
    foreach iterm [$inst getITerms] {
      if {[vt_on_clock $iterm] && (!$register || [$iterm isOutputSignal])} {
        dict set held [$inst getName] clock
        break
      }
    }
    if {[vt_is_clock_gate $master]} {
      dict set held [$inst getName] clock
    }
  }

  # Synchronizers: a higher threshold resolves metastability more slowly
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $held $name] && [regexp {(^|\.)u_[a-z_]*sync\.} $name]} {
      dict set held $name sync
    }
  }

  # Port cones: from each input to the first registers, and into each
  # output from the last, the port and ring registers among them
  set ports [all_inputs -no_clocks]
  if {[llength $ports]} {
    foreach cell [get_fanout -from $ports -flat -only_cells] {
      set name [vt_db_name $cell]
      if {$name ne "" && ![dict exists $held $name]} {
        dict set held $name port
      }
    }
  }
  foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
    set name [vt_db_name $cell]
    if {$name ne "" && ![dict exists $held $name]} {
      dict set held $name port
    }
  }

  # At the top, the port registers' neighbours: the logic into and out of
  # the registers of the port cones. Those registers sit on the ports' own
  # clock branch, whose arrival the layout tool reads later than sign-off (a
  # gather path that the tool gave 10 ps failed sign-off by 1.6 ps once
  # swapped).
  set neighbours [expr {[info exists ::env(VT_HOLD_NEIGHBOURS)] && $::env(VT_HOLD_NEIGHBOURS)}]
  if {$neighbours} {
    vt_hold_neighbours held port
  }

  # Macro cones: the ADC's capture registers and the partitions' port
  # registers, with the logic between, for the masters that VT_MACRO_CONES
  # names
  set macros [expr {[info exists ::env(VT_MACRO_CONES)] ? $::env(VT_MACRO_CONES) : ""}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || [lsearch -exact $macros $master] < 0} {
      continue
    }
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $pin
      }
    }
    set cone {}
    if {[llength $outputs]} {
      lappend cone {*}[get_fanout -from $outputs -flat -only_cells]
    }
    if {[llength $inputs]} {
      lappend cone {*}[get_fanin -to $inputs -flat -only_cells]
    }
    foreach cell $cone {
      set name [vt_db_name $cell]
      if {$name ne "" && ![dict exists $held $name] && $name ne [$inst getName]} {
        dict set held $name macro
      }
    }
  }
  if {$neighbours} {
    vt_hold_neighbours held macro
  }
  return $held
}

# Hold the logic into and out of the registers that a rule holds, up to the
# next registers, under the rule's name with "_neighbour"
proc vt_hold_neighbours {held_name rule} {
  upvar 1 $held_name held
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  dict for {name why} $held {
    if {$why ne $rule} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![vt_is_register [$inst getMaster]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [vt_on_clock $iterm] || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $pin
      }
    }
  }
  set cone {}
  if {[llength $inputs]} {
    lappend cone {*}[get_fanin -to $inputs -flat -only_cells]
  }
  if {[llength $outputs]} {
    lappend cone {*}[get_fanout -from $outputs -flat -only_cells]
  }
  foreach cell $cone {
    set name [vt_db_name $cell]
    if {$name ne "" && ![dict exists $held $name]} {
      dict set held $name ${rule}_neighbour
    }
  }
}

# Worst slack at a cell's signal pins, in ps: slack_max for setup, slack_min
# for hold. Empty where nothing is timed.
proc vt_cell_slack {inst {property slack_max}} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [vt_on_clock $iterm] || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack eq "INF" || $slack eq "-INF" || $slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
