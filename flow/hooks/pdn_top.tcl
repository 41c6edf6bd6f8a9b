# Top power grid

source $::env(FLOORPLAN_DIR)/floorplan.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the top's own cells, M7, and the grid on M8 and M9
# over the whole die. The cut pitches keep the via arrays of M6 to M7 and
# M8 to M9 within the kit's spacing rules, which pdngen's default arrays
# break.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: pairs of M7 straps of the two rails, at the least spacing,
# straddle the middle of each partition and repeat at the strap pitch. Each
# partition cuts its M6 pins to the places under these pairs by the same
# rule, so every pin piece takes a via array.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach partition {veq_slice veq_adapt} {
  set middle [expr {[[[ord::get_db] findMaster $partition] getWidth] / 2.0 / $micron}]
  set pitch [dict get $strap_pitch $partition]
  set first [expr {$middle - ($strap_width + $strap_spacing) / 2}]
  set offset [expr {$first - floor($first / $pitch) * $pitch}]
  define_pdn_grid -name $partition -voltage_domains CORE -macro -cells $partition
  add_pdn_stripe -grid $partition -layer M7 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid $partition -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $partition -layers {M7 M8}
}

# ADC: its M7 strips join the M8 straps of the die's grid directly. Straps
# of a grid of its own would cut the die's grid back round the ADC and its
# halo, and pdngen then joins the two by a single lengthened strap a rail.
set adc [lmap cell [get_cells -filter "ref_name == rx_adc"] {get_full_name $cell}]
define_pdn_grid -name adc -voltage_domains CORE -macro -instances $adc
add_pdn_connect -grid adc -layers {M7 M8}
