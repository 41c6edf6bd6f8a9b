# Pin placement

# Place every port where the committed pin order puts it
source $::env(FLOORPLAN_DIR)/pins.tcl
