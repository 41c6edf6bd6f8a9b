# Settings shared by every level

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export FLOORPLAN_DIR = $(BUILD_DIR)/$(DESIGN_NAME)/flow/floorplan

# Corners: slow for setup, fast for hold, typical for power
export CORNERS ?= slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYP_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Synthesis hand-off. The flow drops SDC_FILE after the floorplan, so the
# clock tree stage reads the constraints again as LEVEL_SDC.
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_func.sdc
export LEVEL_SDC = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_func.sdc
export SKIP_REPORT_METRICS = 1

# Floorplan: die, core, pins and macros come from the floorplan generator
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/hooks/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/hooks/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/hooks/tapcell.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_PDN_TCL = $(PROJECT_DIR)/flow/hooks/write_def.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/hooks/scan_swap.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/hooks/layer_rc.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/hooks/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/report_place.tcl

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/hooks/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/hooks/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/report_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/route_again.tcl

# Finish: the drop is analysed at sign-off from the bumps, not here
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/hooks/report_final.tcl

# GDS: the memories and the ADC have no layout and stay empty cells
export GDS_ALLOW_EMPTY = (fakeram|fakeregfile|rx_adc).*
