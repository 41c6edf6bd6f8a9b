# Partition power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, whose straps carry the
# partition's supply pins. The M5 straps stand 1.35 um apart because the
# thin rails and their stacked vias up to M5 carry most of the drop: beside
# a memory, where the halo leaves a strap without rails, a clock buffer lost
# 0.5% at 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories: supply pins on M4, reached from M5 straps over them. The straps
# stand close, since the coefficient banks draw most of the adaptation
# partition's current.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
set memories [lsort -unique $memories]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Supply pins: the top joins each M6 strap only where one of its M7 strap
# pairs crosses it, so the pins are cut to those places, and the drop
# analysis at both levels feeds the partition there. The pairs straddle the
# middle of the partition and repeat at the level's strap pitch, which holds
# in either orientation, so each piece spans both straps of a pair.
source $::env(FLOORPLAN_DIR)/floorplan.tcl

proc cut_supply_pins {args} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set half [expr {round(($::strap_width + $::strap_spacing / 2.0) * $micron)}]
  set pitch [expr {round([dict get $::strap_pitch $::env(DESIGN_NAME)] * $micron)}]
  set reach [expr {[$die dx] / $pitch + 1}]
  foreach name {VDD VSS} {
    foreach term [[$block findNet $name] getBTerms] {
      foreach pin [$term getBPins] {
        set straps [lmap box [$pin getBoxes] {
          list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $term]
        foreach strap $straps {
          lassign $strap layer x0 y0 x1 y1
          for {set k -$reach} {$k <= $reach} {incr k} {
            set centre [expr {$middle + $k * $pitch}]
            if {$centre - $half >= $x0 && $centre + $half <= $x1} {
              odb::dbBox_create $pin $layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1
            }
          }
        }
        $pin setPlacementStatus FIRM
        puts "pdn: $name pins cut to [llength [$pin getBoxes]] pieces under the top's straps"
      }
    }
  }
}

# The flow calls pdngen after this file, and the pins exist only then, so
# the cut runs when that call returns
trace add execution pdngen leave cut_supply_pins
