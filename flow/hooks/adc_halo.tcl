# ADC halo at the placed ADC

# The halo comes from the floorplan, and moves with the ADC, which the macro
# placement shifts by less than a track pitch onto the routing tracks
set adc [[ord::get_db_block] findInst u_adc]
set adc_micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach place $macro_places {
  lassign $place instance x y
  if {$instance eq "u_adc"} {
    set planned_x $x
    set planned_y $y
  }
}
lassign [$adc getLocation] placed_x placed_y
set shift_x [expr {double($placed_x) / $adc_micron - $planned_x}]
set shift_y [expr {double($placed_y) / $adc_micron - $planned_y}]
lassign $adc_halo x0 y0 x1 y1
set adc_halo [list [expr {$x0 + $shift_x}] [expr {$y0 + $shift_y}] [expr {$x1 + $shift_x}] [expr {$y1 + $shift_y}]]
