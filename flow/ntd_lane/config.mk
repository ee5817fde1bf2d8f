PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LANE_FLOW := $(PROJECT_ROOT)/flow/ntd_lane

# design
export DESIGN_NAME = ntd_lane
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/ntd_lane*.v)) \
  $(PROJECT_ROOT)/rtl/ntd_weight_memory.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/ntd_lane_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# corners and threshold voltages
# LVT comes first, so flops and clock buffers are LVT. Synthesis maps to LVT and RVT
# only, and SLVT is left to timing repair, which keeps its share of the cells small.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
# The platform's default corner is the fast one, so synthesis is pointed at the slow one.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical, for the lane's abstract only; the flow times the two corners above
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
# No clock gates: enables stay multiplexers ahead of the flops. With gates, the tree
# builder balanced the gated branches against the free ones to 83 ps of spread and
# 300 ps of insertion in the lane, and the gates' early clock and 80 ps of setup
# failed enables by up to 74 ps.

# floorplan
# Side from the final layout of the first routed lane: 9,071 um2 of cells with taps,
# clock tree, repair and hold buffers. At 54% that needs 16,798 um2 of free core. The
# SRAM stack and its halos take 3,393 um2, so the core is 20,191 um2 (142.1 um a side),
# and the lane 144.26 um with its margins, rounded up to whole row pairs.
LANE_SIDE = 144.72
LANE_MARGIN = 1.08
export DIE_AREA = 0 0 $(LANE_SIDE) $(LANE_SIDE)
export CORE_AREA = $(LANE_MARGIN) $(LANE_MARGIN) \
  $(shell awk 'BEGIN { print $(LANE_SIDE) - $(LANE_MARGIN) }') \
  $(shell awk 'BEGIN { print $(LANE_SIDE) - $(LANE_MARGIN) }')
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/pdn_check.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(LANE_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/post_place.tcl

# scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk {0 1 2 3}
export SCAN_STRIP_HEIGHT = 10.8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# clock tree
# SLVT buffers keep the tree inside the lane's 230 ps of insertion at SS. Setup and
# hold are repaired in POST_CTS_TCL, after the SDC is read again against the tree.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
