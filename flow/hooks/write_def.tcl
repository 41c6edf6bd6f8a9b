# Layout hand-over as DEF

# Write the stage's layout as DEF, which the viewer and the checks read
set stage [expr {[info exists ::env(DEF_STAGE)] ? $::env(DEF_STAGE) : "2_floorplan"}]
write_def $::env(RESULTS_DIR)/$stage.def
puts "wrote $::env(RESULTS_DIR)/$stage.def"
