# Layout picture

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros and signal routes. The supply nets and the top's mesh
# layers are hidden, since they would cover the partitions.
set options {}
foreach control {Tracks/Pref Tracks/Non\ Pref Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
