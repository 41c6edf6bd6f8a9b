# Top power grid

source $::env(FLOORPLAN_DIR)/floorplan.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the top's own cells, M7, and the mesh on M8 and M9
# over the whole die. The cut pitches keep the via arrays of M6 to M7 and
# M8 to M9 within the kit's spacing rules, which pdngen's default arrays
# break.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 pins join M7 straps, which join the mesh above
set partitions [lsort -unique [lmap cell [get_cells -filter "ref_name =~ veq_*"] {get_property $cell ref_name}]]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# ADC: its M7 strips join a plate on M8 and M9, since it draws about five
# times the block's average current density. The plate's straps run on
# from the mesh's, which have three times its pitch.
set adc [lmap cell [get_cells -filter "ref_name == rx_adc"] {get_full_name $cell}]
define_pdn_grid -name adc -voltage_domains CORE -macro -instances $adc
add_pdn_stripe -grid adc -layer M8 -width $mesh_width -spacing $mesh_plate_spacing -pitch $mesh_plate_pitch -offset $mesh_plate_offset_y
add_pdn_stripe -grid adc -layer M9 -width $mesh_width -spacing $mesh_plate_spacing -pitch $mesh_plate_pitch -offset $mesh_plate_offset_x
add_pdn_connect -grid adc -layers {M7 M8}
add_pdn_connect -grid adc -layers {M8 M9} -cut_pitch {0.114 0.114}
