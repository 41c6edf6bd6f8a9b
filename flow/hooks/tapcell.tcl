# Tap and end cap cells

# Cut the rows out of the ADC's halo, so that no tap or end cap lands there
if {$::env(DESIGN_NAME) eq "veq_top"} {
  source $::env(FLOORPLAN_DIR)/floorplan.tcl
  source $::env(PROJECT_DIR)/flow/hooks/adc_halo.tcl
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign [lmap value $adc_halo {expr {round($value * $micron)}}] hx0 hy0 hx1 hy1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $hy1 || [$box yMax] <= $hy0 || [$box xMax] <= $hx0 || [$box xMin] >= $hx1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west [expr {($hx0 - $x0) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west $step
    }
    set start [expr {$x0 + (($hx1 - $x0 + $step - 1) / $step) * $step}]
    set east [expr {($x1 - $start) / $step}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $east $step
    }
  }
}

# Drop row pieces under 14 um beside macros: they would get no tap
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
