# Equalizer top

export DESIGN_NAME = veq_top
include $(PROJECT_DIR)/flow/common.mk

# Partitions and the ADC. The recovered top reads the recovered
# partitions' views (PARTITION_VIEWS=views_vt).
PARTITION_VIEWS ?= views
VIEWS = $(BUILD_DIR)/veq_slice/$(PARTITION_VIEWS)/veq_slice $(BUILD_DIR)/veq_adapt/$(PARTITION_VIEWS)/veq_adapt
ADC = $(PROJECT_DIR)/macros/rx_adc/rx_adc
export ADDITIONAL_LEFS = $(addsuffix .lef,$(VIEWS)) $(ADC).lef
export SLOW_MACRO_LIBS = $(addsuffix _slow.lib,$(VIEWS)) $(ADC)_ss.lib
export TYP_MACRO_LIBS = $(addsuffix _typ.lib,$(VIEWS)) $(ADC)_tt.lib
export FAST_MACRO_LIBS = $(addsuffix _fast.lib,$(VIEWS)) $(ADC)_ff.lib
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS)
export ADDITIONAL_GDS = $(addsuffix .gds,$(VIEWS))

# Floorplan
export PDN_TCL = $(PROJECT_DIR)/flow/hooks/pdn_top.tcl
export MAX_ROUTING_LAYER = M7

# Placement: the top's cells fill a fraction of the free area
export PLACE_DENSITY = 0.60

# Clock tree: the ADC's capture flops aim at the middle of its data eye
export CAPTURE_LATENCY = 150

# Routing: the middle channel's east end stays over the derated capacity
# after global routing (about 140 tracks on 100 edges, 14 of them truly
# short), and the detailed router is left to clear it
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Clock tree skew: unbounded, the tree builder spends skew on the top's own
# paths, so the registers at the partition ports drift from the partitions'
# port registers and the scan paths take thousands of hold buffers. Leaves
# span at most 40 um, since the gather stage's output registers lie along the
# 22 um east strip, and one leaf of them ran 85 um and reached 87 ps of clock
# slew at TT against 60.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -sink_clustering_max_diameter 40


# Delay the partitions' clock pins to the top's registers after the tree
export PARTITION_CLOCKS = 1

# Repair setup to 10 ps beyond the clock. The top's tree is 460 ps deep, so
# the 5% derates take up to 45 ps from paths whose clocks part near the root,
# and the layout moves by some 15 ps between runs that differ in a few cells.
export SETUP_SLACK_MARGIN = 10

# Hold after global routing: no padding of ends that meet hold. That
# estimate prices the clock trunks, which carry a non-default rule, at 1.5
# times their extracted capacitance (42 fF against 28 fF on one trunk net), so
# the tree reads 40 to 70 ps late at FF, and a positive margin buffered
# thousands of partition and capture paths that met hold once routed. The
# repair there still sizes for setup and slew, which the routed top needs.
do-5_1_grt: export HOLD_SLACK_MARGIN = -40

# ECO: the east strip's branch of the rx_clk tree arrives 14 ps after the
# bulk of the registers once routed, and its port registers up to 36 ps
# after the mean at SS against 33.875 ps. The ADC's capture flops pull the
# mean 22 ps below the bulk, whose own port registers lie 22 to 27 ps after
# it, so padding stages come out of the strip's branch until its port
# registers lie within 28 ps of the mean, among the bulk's.
export CLOCK_BRANCH_CLOCK = rx_clk
export CLOCK_BRANCH_TARGET = 28

# ECO: the routed top may also be repaired with buffers, now that the west
# strip no longer holds two thousand hold buffers
export ECO_BUFFERING = 1

# ECO: repair hold to 4 ps beyond the flow's figure. Sign-off's extraction
# read an input port's hold at FF 2.7 ps below the flow's, and 14 ends lay
# below 4 ps in the flow.
export ECO_HOLD_MARGIN = 4

# ECO: shift-mode hold at the chain heads to 5 ps. The head of chain 21
# missed it by 4.1 ps at FF behind four delay buffers, and the flat timing
# read it 0.4 ps lower still.
export ECO_SHIFT_HOLD_MARGIN = 5

# The repair after global routing pads paths that meet hold once routed
export ROUTE_HOLD_REPAIR = 0
