# Layout picture

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells and supply straps, hide the tracks and the routing grid
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
