TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

export DESIGN_NAME = ntd_top
export PLATFORM = asap7

# lane abstract and memories
LANE_VIEWS ?= $(PROJECT_DIR)/build/ntd_lane/base
export LANE_LEF = $(LANE_VIEWS)/ntd_lane.lef
export LANE_SLOW_LIB = $(LANE_VIEWS)/ntd_lane_slow.lib
export LANE_FAST_LIB = $(LANE_VIEWS)/ntd_lane_fast.lib
export LANE_TYPICAL_LIB = $(LANE_VIEWS)/ntd_lane_typical.lib
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(LANE_LEF) $(SRAM_LEF)
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB) $(SRAM_LIB)

# corners and threshold voltages
# As in the lane, flops and clock buffers are LVT and SLVT is left to repair.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export CORNER = WC
# Hold is repaired at all three corners. With slow and fast alone, the fill unit's
# write data into a bank SRAM missed hold at TT by 17.6 ps in the flat check.
export CORNERS = slow fast typical
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_TYPICAL_LIB) $(SRAM_LIB)

# synthesis
# The lanes come from their Liberty view, so their RTL stays out.
LANE_VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/ntd_lane*.v) $(PROJECT_DIR)/rtl/ntd_weight_memory.v
TOP_VERILOG_FILES ?= $(sort $(filter-out $(LANE_VERILOG_FILES),$(wildcard $(PROJECT_DIR)/rtl/*.v)))
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/ntd_top_flow.sdc
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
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
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export WEST_COLUMN_WIDTH = 25
export LANE_CHANNEL_WIDTH = 10
export BUS_STRIP_HEIGHT = 30
export BANK_CHANNEL_WIDTH = 35
export CORE_MARGIN_X = 1.296
export CORE_MARGIN_Y = 1.35
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pdn_post.tcl

# placement
# estimates with the top's own signal wire load (parasitics.tcl)
export LAYER_PARASITICS_FILE = $(TOP_DIR)/parasitics.tcl
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/fastroute.tcl
export TOP_SIGNAL_CAPACITANCE_SCALE = 1.8
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/lane_stages.tcl
# the rows' halo beside the lanes, which the flow does not pass to placement
export LANE_STAGE_GAP = $(MACRO_ROWS_HALO_X)
export LANE_STAGE_WIDTH = 3
export LANE_JOB_STAGE_HEIGHT = 64
export LANE_RESULT_STAGE_HEIGHT = 40
# the reserved M6 band of each lane's result stage, u_lane0 to u_lane3
# Stages at bands 1, 1, 0 and 4 pulled the merge unit's select between the bands and
# clocked through their own heads, read -265.6 ps at the clock tree (run top-r4a).
export LANE_RESULT_BANDS = 1 1 1 1
export GPL_TIMING_DRIVEN = 1
# Over the lanes only the M6 bands and M7 are free, and routability mode
# spent over 15 minutes there without lowering the overflow, so congestion
# is judged by global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Repair can leave a buffer over the middle of a lane, 72 um from the nearest row, and
# the legalizer's default reach of 500 sites and 100 rows (27 um) then fails with
# DPL-0036, as it did on two wire buffers of u_merge in one rebuild of the placement.
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 150}
# The detailed improver ignores placement regions, and moved five cells of u_lane0's
# stages out of theirs, which fails the placement check.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_repair.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk {16 17} cfg_clk {18}
export SCAN_STRIP_HEIGHT = 10.8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# clock tree
# An own trunk along the bus strip taps each lane column; the tree builder makes only
# the trees below the column heads (clock_trunk.tcl). Left to itself it spread the
# top's registers over 440 ps and clocked the lanes 80 ps apart (runs, top clock
# tree and routing). The heads are then delayed to the lanes' registers, which the
# lane's slow view clocks 166 ps after its pin. SRAM clock pins are hung on the
# register tree, as in the lane.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP = 100
export LANE_CLOCK_INSERTION_PS = 166
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
# Register clock pins that a clone of a trunk buffer drives go in groups of at most 14,
# each on its own copy of the clone (flow/ntd_top/clock_groups.tcl): 14 read 26 to 33 ps
# at SS on the placement estimate in probe-cts-groups, 20 up to 46.6 ps.
export CLOCK_GROUP_LOADS = 14
export CLOCK_BALANCE_TCL = $(TOP_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
# The weight fill to u_lane3 crosses three lanes and was 63 ps short at global route
# with no repair after it, so repair after the tree keeps a setup margin.
export CTS_SETUP_SLACK_MARGIN = 40

# routing
# Resistance-aware layer assignment keeps the long buses off M2 and M3, which took
# the job bus to u_lane3 round through the bus strip (runs, top clock trunk).
export ENABLE_RESISTANCE_AWARE = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Repair after global routing is left out, because at the top repair_design there took
# over three minutes for each thousand nets. The ECO on the routed top (make top-eco)
# repairs what extraction finds instead.
export SKIP_INCREMENTAL_REPAIR = 1
