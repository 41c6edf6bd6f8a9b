# Place-and-route tool

OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_THREADS ?= 4

# The tool's repair also buffers nets into and over hardened blocks against
# crosstalk, which no limit asks for. At the top that added 7,000 buffers at
# global routing and overflowed the channels, so that cure is turned off
# before global routing.
LAYOUT_ROUTE_TCL = $(PROJECT_DIR)/tools/layout_route.tcl

# The flow's own synthesis is skipped: it takes the netlist as it is.
# $(1) level
layout_netlist = $(NETLIST_DIR)/$(1)/synth/$(1).v

# Run the flow's make for one level.
# $(1) level, $(2) targets and variables
# Each call would otherwise redo synthesis, so the copied netlist and SDC
# are held as they are with -o.
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) \
	BUILD_DIR=$(BUILD) \
	WORK_HOME=$(BUILD)/$(1)/flow \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(call layout_netlist,$(1)) \
	NUM_CORES=$(LAYOUT_THREADS) \
	PRE_GLOBAL_ROUTE_TCL=$(LAYOUT_ROUTE_TCL) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(call results,$(1))/1_2_yosys.v \
	-o $(call results,$(1))/1_2_yosys.sdc \
	$(2)

# Run one Tcl script in the flow's setting of a level.
# $(1) level, $(2) script, $(3) log name, $(4) further variables
layout_script = $(call layout_make,$(1),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4))
