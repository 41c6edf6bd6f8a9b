# Slack and flavour of every cell, at one corner: setup (slack_max) or hold
# (slack_min)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/hooks/vt_cells.tcl
vt_load $::env(VT_ODB) $::env(VT_SDC)
read_spef $::env(VT_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set held [vt_held_cells]
puts "vt-slack: [dict size $held] cells held"

# One row a cell with signal pins
set table [open $::env(VT_TABLE) w]
puts $table "instance\tmaster\theld\tswap\tslack_ps"
set rows 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set rule [expr {[dict exists $held $name] ? [dict get $held $name] : "-"}]
  set swap [vt_higher_master $master]
  set swap [expr {$swap eq "NULL" ? "-" : [$swap getName]}]
  set slack [vt_cell_slack $inst $::env(VT_PROPERTY)]
  if {$slack eq ""} {
    set slack "-"
  }
  puts $table "$name\t[$master getName]\t$rule\t$swap\t$slack"
  incr rows
}
close $table
puts "vt-slack: $rows cells written to $::env(VT_TABLE)"
