# Adaptation partition

export DESIGN_NAME = veq_adapt
include $(PROJECT_DIR)/flow/common.mk

# Master banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export TYP_MACRO_LIBS = $(SLOW_MACRO_LIBS)
export FAST_MACRO_LIBS = $(SLOW_MACRO_LIBS)
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS)

# Floorplan
export PDN_TCL = $(PROJECT_DIR)/flow/hooks/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.70
