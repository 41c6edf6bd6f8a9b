# Setup repair at placement

# Keep a buffer at every port of the top. The repair's buffer removal took
# out the one on the asynchronous reset input, and the port buffering skips
# scan_clk, which case analysis holds in the functional mode, so a port that
# has none gets one here, and all are kept from removal. The added ones are
# strong, because scan_clk runs from the north edge to the root multiplexer
# above the ADC, and a kept BUFx2 left 337 ps of slew there against 320.
if {$::env(DESIGN_NAME) eq "veq_top"} {
  set block [ord::get_db_block]
  set added 0
  set kept 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match "BUF*" [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
      incr kept
      continue
    }
    if {[$port getIoType] ne "INPUT"} {
      continue
    }
    set name "port_buffer_[string map {[ _ ] {}} [$port getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_out]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set_dont_touch [get_cells $name]
    incr added
  }
  global_connect
  puts "repair: $added port buffers added, $kept kept"
}

# Repair setup once the placed wires are known, so that placement is judged
# on the paths that remain; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
