FLOW_HOME ?= /opt/orfs/flow
TOP_THREADS ?= 4
TOP_CPUS ?=
LANE_VIEWS ?= $(or $(LANE_FINAL),build/ntd_lane/base)
TOP_WORK ?= $(CURDIR)/build/ntd_top
TOP_RESULTS = $(TOP_WORK)/results

# the platform sets DONT_USE_CELLS after the design's configuration, so the
# list is given here; DFFHQx4 has no scan twin for the swap after floorplan
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

top_flow = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ntd_top/config.mk NUM_CORES=$(TOP_THREADS) \
  RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_WORK)/logs REPORTS_DIR=$(TOP_WORK)/reports OBJECTS_DIR=$(TOP_WORK)/objects \
  LANE_VIEWS=$(abspath $(LANE_VIEWS)) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  $(if $(TOP_VERILOG_FILES),TOP_VERILOG_FILES='$(abspath $(TOP_VERILOG_FILES))')

.PHONY: top-lane-views top-synth top-floorplan top-place top-cts top-grt top-route top-route-first-pass top-final top-eco top-eco-finish top-eco2 top-eco3 top-eco4 top-eco5 top-eco7 top-eco8 top-rebuild1 top-rebuild2 top-rebuild3 top-vt top-views top-report top-bumps pictures pictures-routed top-clean
top-lane-views:
	@for view in ntd_lane.lef ntd_lane_slow.lib ntd_lane_fast.lib; do \
	  test -f $(LANE_VIEWS)/$$view || { echo "no lane view $(LANE_VIEWS)/$$view"; exit 1; }; done

top-synth: top-lane-views
	$(top_flow) synth

top-floorplan: top-lane-views
	$(top_flow) floorplan

top-place: top-lane-views
	$(top_flow) place

top-cts: top-lane-views
	$(top_flow) cts

# global route alone, to judge congestion and timing before detailed routing
top-grt: top-lane-views
	$(top_flow) grt

top-route: top-lane-views
	$(top_flow) route

# the flow's route of the top for the rebuild's first stage
# That stage extracts the routed wires for its clock and timing repairs, and then
# destroys every signal wire and routes the top again from a new global route. The
# flow's detailed route therefore stops after the router's first two passes (0 and 1),
# which give every net its wires, and leaves the antenna repair to the stage's own route.
top-route-first-pass: top-lane-views
	$(top_flow) route DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1

# fill, extraction, final report and GDS
top-final: top-lane-views
	$(top_flow) finish

# ECO on a copy of the routed top, as for the lane
# The copy keeps the routed database as 5_2_route_routed.odb and leaves out what the
# ECO and finish write, so the stage can be run again.
TOP_ECO_SOURCE ?= $(CURDIR)/build/ntd_top
TOP_ECO_WORK ?= $(CURDIR)/build/ntd_top_eco
TOP_ECO_SETUP_MARGIN ?= 20
# The new global route of top-band-eco-2 lengthened two repeater hops in the bus strip
# until they read 409 and 333 ps against the 320 ps limit, so the repair before it
# keeps 20% of the limit in hand.
TOP_ECO_SLEW_MARGIN ?= 20
# An incremental route of the repaired top counted 588,908 markers a third of the way
# through its first pass (runs, top grid, trunk and repair), and a route from the old
# guides left the repaired hops on their detours round the M6 bands, so the top is
# routed again from a new global route.
TOP_ECO_ROUTE ?= global
# the scale of the flow's own estimate, TOP_SIGNAL_CAPACITANCE_SCALE in config.mk
TOP_ECO_CAPACITANCE_SCALE ?= 1.8
# Clock pins over 58 ps at SS, the worst loaded corner, move to a nearer leaf: 20 bank
# registers of g_bank[7] hung 69 to 94 um from their buffer and read up to 66.5 ps
# at TT (top-r4c), where sign-off allows 60. With the limit at 62 ps, five pins left
# on that leaf rose to 62.2 ps at TT once routed (top-r4c-eco).
TOP_ECO_CLOCK_SLEW_PS ?= 58
# Nets of clk whose registers or SRAM clock pins the tree clocks before 460 ps at SS
# get delay buffers, so that both levels' clock pins lie within 100 ps: the top's
# latest read 538.8 ps and the lanes' earliest 449.5 ps at sign-off of top-band-eco-2,
# and the earliest of the top 427.2 ps. The 11 ps over 438.8 ps cover the new routes;
# a higher mark delayed the fill registers, whose bus to u_lane3 has little slack.
TOP_ECO_CLOCK_EARLIEST_PS ?= 450
TOP_ECO_CLOCK_WINDOW_CLOCK ?= clk
TOP_ECO_CLOCK_DELAY_CELL ?= BUFx6f_ASAP7_75t_R
TOP_ECO_CLOCK_WINDOW_ROUNDS ?= 5
# the lanes' clock pins belong to the lanes' own window
TOP_ECO_CLOCK_WINDOW_SKIP ?= ntd_lane
# Capture clock nets of setup paths under 15 ps get delay buffers while the paths from
# their registers keep 45 ps, one buffer of about 25 ps and the setup margin
# (clock_window.tcl). Off in the first ECO, whose new global route moves the trunk.
TOP_ECO_SKEW_ROUNDS ?=
TOP_ECO_SKEW_SETUP_PS ?= 15
TOP_ECO_SKEW_LAUNCH_PS ?= 45
TOP_ECO_SKEW_STEP_PS ?= 25
# sign-off's 5% of the period at SS, less the own check's margin and a buffer's error
TOP_ECO_SKEW_PORT_PS ?= 35
# Launch registers of those paths move to a clock net 20 ps earlier whose driver lies
# within 30 um, about the reach of a leaf net whose pins stay under the clock slew
# limit (46 um gave 65.1 ps on the lane). Off in the first ECO, as the skew.
TOP_ECO_PULL_GAIN_PS ?=
TOP_ECO_PULL_DISTANCE_UM ?= 30
TOP_ECO_CLOCK_STRONG_CELL ?=
# The new global route of top-r4-eco ended with 32 overflows (M5 3, M6 4, M7 25) and
# stopped; the detailed router is left to clear that many.
TOP_ECO_ALLOW_CONGESTION ?= 1
# hold repaired once more on the new global routes (flow/common/eco.tcl)
TOP_ECO_GLOBAL_ROUTE_HOLD ?= 1
TOP_ECO_GLOBAL_ROUTE_HOLD_MARGIN ?= 25
# Macro pins over this slew on the new global routes get a buffer halfway along their
# branch. Off before the seventh stage.
TOP_ECO_ROUTE_SLEW_PS ?=
TOP_ECO_ROUTE_SLEW_ROUNDS ?= 3
TOP_ECO_SLEW_BUFFER_CELL ?= BUFx6f_ASAP7_75t_R
top_eco_products = results/5_2_route.odb results/5_2_route_routed.odb results/5_2_route_eco.spef \
  results/5_3_* results/5_route.* results/6_* results/maze_eco.log results/ntd_top.lef results/ntd_top_*.lib \
  logs/5_3_* logs/6_* reports/5_route_eco_drc.rpt reports/6_* objects/ntd_top_*
top-eco: override TOP_WORK = $(TOP_ECO_WORK)
top-eco: top-lane-views
	test "$(TOP_ECO_WORK)" != "$(TOP_ECO_SOURCE)"
	test -f $(TOP_ECO_SOURCE)/results/5_2_route.odb
	mkdir -p $(TOP_ECO_WORK)
	rsync -a --delete --delete-excluded $(addprefix --exclude=/,$(top_eco_products)) $(TOP_ECO_SOURCE)/ $(TOP_ECO_WORK)/
	cp -p $(TOP_ECO_SOURCE)/results/5_2_route.odb $(TOP_RESULTS)/5_2_route_routed.odb
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_CAPACITANCE_SCALE=$(TOP_ECO_CAPACITANCE_SCALE) \
	  ECO_ROUTE=$(TOP_ECO_ROUTE) ECO_CLOCK_SLEW_PS=$(TOP_ECO_CLOCK_SLEW_PS) \
	  ECO_ALLOW_CONGESTION=$(TOP_ECO_ALLOW_CONGESTION) ECO_CLOCK_EARLIEST_PS=$(TOP_ECO_CLOCK_EARLIEST_PS) \
	  ECO_CLOCK_WINDOW_CLOCK=$(TOP_ECO_CLOCK_WINDOW_CLOCK) ECO_CLOCK_DELAY_CELL=$(TOP_ECO_CLOCK_DELAY_CELL) \
	  ECO_CLOCK_WINDOW_ROUNDS=$(TOP_ECO_CLOCK_WINDOW_ROUNDS) ECO_GLOBAL_ROUTE_HOLD=$(TOP_ECO_GLOBAL_ROUTE_HOLD) \
	  ECO_CLOCK_WINDOW_SKIP='$(TOP_ECO_CLOCK_WINDOW_SKIP)' ECO_SKEW_ROUNDS=$(TOP_ECO_SKEW_ROUNDS) \
	  ECO_SKEW_SETUP_PS=$(TOP_ECO_SKEW_SETUP_PS) ECO_SKEW_LAUNCH_PS=$(TOP_ECO_SKEW_LAUNCH_PS) \
	  ECO_SKEW_STEP_PS=$(TOP_ECO_SKEW_STEP_PS) \
	  ECO_GLOBAL_ROUTE_HOLD_MARGIN=$(TOP_ECO_GLOBAL_ROUTE_HOLD_MARGIN) ECO_SKEW_PORT_PS=$(TOP_ECO_SKEW_PORT_PS) \
	  ECO_PULL_GAIN_PS=$(TOP_ECO_PULL_GAIN_PS) ECO_PULL_DISTANCE_UM=$(TOP_ECO_PULL_DISTANCE_UM) \
	  ECO_CLOCK_STRONG_CELL=$(TOP_ECO_CLOCK_STRONG_CELL) \
	  ECO_ROUTE_SLEW_PS=$(TOP_ECO_ROUTE_SLEW_PS) ECO_ROUTE_SLEW_ROUNDS=$(TOP_ECO_ROUTE_SLEW_ROUNDS) \
	  ECO_SLEW_BUFFER_CELL=$(TOP_ECO_SLEW_BUFFER_CELL) \
	  RUN_LOG_NAME_STEM=5_3_eco
	test -f $(TOP_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory top-eco-finish TOP_ECO_WORK=$(TOP_ECO_WORK)

# the steps after the ECO's route, from its routed database
top-eco-finish: override TOP_WORK = $(TOP_ECO_WORK)
top-eco-finish:
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/net_names.tcl RUN_LOG_NAME_STEM=5_3_net_names
	$(top_flow) do-5_3_fillcell
	$(top_flow) do-5_route do-5_route.sdc
	$(top_flow) do-finish
	$(top_flow) do-gds

# second ECO on the routed result of the first
# The first ECO's new global route gave the clock trunk its double spacing and moved
# its taps by up to 42 ps (clktrunk_head2 331.1 to 288.7 ps at SS, top-band-eco-2),
# after its clock window had set the early nets, so the window, the capture clocks of
# the failing setup paths and the repair are taken again on that routed trunk.
TOP_ECO2_WORK ?= $(CURDIR)/build/ntd_top_eco2

# third ECO on the second one's routed result, routed incrementally
# In top-eco2-6 the window's buffer on g_result[2]'s stage was too weak for its 33
# registers, and the merge unit's capture leaf clknet_leaf_39 was not delayed because
# its paths had 15 ps before the new global route and lost about 25 ps on it. This
# stage gives the window's buffers over such pins, and its new buffers for more than
# 16 pins, the stronger cell, and delays capture leaves under 40 ps. Its incremental
# route counted 322,877 markers a tenth of the way through (top-eco3-3), so it routes
# the whole top from a new global route, as the first two stages do.
TOP_ECO3_WORK ?= $(CURDIR)/build/ntd_top_eco3
top-eco3:
	$(MAKE) --no-print-directory top-eco TOP_ECO_SOURCE=$(TOP_ECO2_WORK) TOP_ECO_WORK=$(TOP_ECO3_WORK) \
	  TOP_ECO_SKEW_ROUNDS=3 TOP_ECO_PULL_GAIN_PS=20 TOP_ECO_SKEW_SETUP_PS=40 \
	  TOP_ECO_CLOCK_STRONG_CELL=BUFx12f_ASAP7_75t_R
top-eco2:
	$(MAKE) --no-print-directory top-eco TOP_ECO_SOURCE=$(TOP_ECO_WORK) TOP_ECO_WORK=$(TOP_ECO2_WORK) \
	  TOP_ECO_SKEW_ROUNDS=3 TOP_ECO_PULL_GAIN_PS=20

# fourth ECO, threshold swaps on the third one's routed result
# Each new global route of the second and third stages moved the result paths by
# about 25 ps after their repair (top-eco3-4 read +20.2 ps on its global routes and
# -8.1 ps once routed), so the last picoseconds are taken without routing again. The
# cells of the worst path and the delay buffers on its launch clock go to SLVT, one at
# a time, where hold keeps 5 ps (flow/common/vt_swap.tcl).
TOP_ECO4_WORK ?= $(CURDIR)/build/ntd_top_eco4
TOP_ECO_VT_SETUP_PS ?= 5
TOP_ECO_VT_HOLD_PS ?= 5
TOP_ECO_VT_SWAPS ?= 40
top-vt: override TOP_WORK = $(TOP_VT_WORK)
top-vt: top-lane-views
	test "$(TOP_VT_WORK)" != "$(TOP_VT_SOURCE)"
	test -f $(TOP_VT_SOURCE)/results/6_final.odb
	mkdir -p $(TOP_VT_WORK)
	rsync -a --delete --delete-excluded $(addprefix --exclude=/,$(top_eco_products)) $(TOP_VT_SOURCE)/ $(TOP_VT_WORK)/
	cp -p $(TOP_VT_SOURCE)/results/5_2_route.odb $(TOP_RESULTS)/5_2_route_routed.odb
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl ECO_VT_SETUP_PS=$(TOP_ECO_VT_SETUP_PS) \
	  ECO_VT_HOLD_PS=$(TOP_ECO_VT_HOLD_PS) ECO_VT_SWAPS=$(TOP_ECO_VT_SWAPS) RUN_LOG_NAME_STEM=5_3_vt_swap
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_3_vt_apply
	test -f $(TOP_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory top-eco-finish TOP_ECO_WORK=$(TOP_VT_WORK)
top-eco4:
	$(MAKE) --no-print-directory top-vt TOP_VT_SOURCE=$(TOP_ECO3_WORK) TOP_VT_WORK=$(TOP_ECO4_WORK)

# fifth ECO, slew at the lane pins
# The lane's views had no input slew limit until its timing views took the kit's
# (flow/common/timing_view.tcl), so the repairs before never saw the nets into the
# lanes, and 127 lane input pins read over 320 ps at SS on top-eco4, up to 1,081 ps at
# u_lane0/entry_tag[13]. The ECO is run once more on the fourth one's result with
# those views and the third stage's settings.
TOP_ECO5_WORK ?= $(CURDIR)/build/ntd_top_eco5
top-eco5:
	$(MAKE) --no-print-directory top-eco TOP_ECO_SOURCE=$(TOP_ECO4_WORK) TOP_ECO_WORK=$(TOP_ECO5_WORK) \
	  TOP_ECO_SKEW_ROUNDS=3 TOP_ECO_PULL_GAIN_PS=20 TOP_ECO_SKEW_SETUP_PS=40 \
	  TOP_ECO_CLOCK_STRONG_CELL=BUFx12f_ASAP7_75t_R

# seventh ECO, the lane pins on the global routes and the lanes' views at the slew limit
# Three entry bits of top-eco5-2 reached their far lane over 155 um of M2 at up to
# 417 ps, and the flat check failed by 6.3 ps where the lane's view, timed at an ideal
# input slew, left the top 43.3 ps. The lanes' views now take setup at the 320 ps limit
# (flow/common/timing_view.tcl), and the ECO reads the lane pins again on its new global
# routes, with the fifth stage's settings otherwise. 20% under the limit, as the
# repair's own margin.
TOP_ECO7_WORK ?= $(CURDIR)/build/ntd_top_eco7
top-eco7:
	$(MAKE) --no-print-directory top-eco TOP_ECO_SOURCE=$(TOP_ECO5_WORK) TOP_ECO_WORK=$(TOP_ECO7_WORK) \
	  TOP_ECO_SKEW_ROUNDS=3 TOP_ECO_PULL_GAIN_PS=20 TOP_ECO_SKEW_SETUP_PS=40 \
	  TOP_ECO_CLOCK_STRONG_CELL=BUFx12f_ASAP7_75t_R TOP_ECO_ROUTE_SLEW_PS=256

# eighth ECO, threshold swaps on the seventh one's routed result
# top-eco7-1 read setup SS -1.5 ps on one result path into the merge unit and one lane
# pin at 326.1 ps at SS, 6.1 ps over the limit, so the drivers of slew violations and
# then the worst path's cells are swapped as in the fourth stage.
TOP_ECO8_WORK ?= $(CURDIR)/build/ntd_top_eco8
top-eco8:
	$(MAKE) --no-print-directory top-vt TOP_VT_SOURCE=$(TOP_ECO7_WORK) TOP_VT_WORK=$(TOP_ECO8_WORK)

# the rebuild's chain: three stages on a fresh top
# The eight stages above were each set on the routed result before them, and a clean
# rebuild through all of them would take well over 8 hours in series. From the third
# on, each ECO stage ended its detailed route within about 10 ps of setup of the one
# before it (-8.1, +12.7 and -1.5 ps at SS), and the threshold swaps then took the last
# picoseconds. make signoff therefore takes the flow's routed top through the first
# stage with the route slew check and the stronger window buffer added, then through
# the seventh stage's settings, whose clock window and skew see the trunk as the first
# new global route left it, and then through the threshold swaps into build/ntd_top_final.
TOP_REBUILD1_WORK ?= $(CURDIR)/build/ntd_top_rebuild1
TOP_REBUILD2_WORK ?= $(CURDIR)/build/ntd_top_rebuild2
# the swaps' result, fixed here so that a stage after it can name its own result TOP_FINAL_WORK
TOP_REBUILD_FINAL_WORK ?= $(CURDIR)/build/ntd_top_final
top-rebuild1:
	$(MAKE) --no-print-directory top-eco TOP_ECO_SOURCE=$(TOP_WORK) TOP_ECO_WORK=$(TOP_REBUILD1_WORK) \
	  TOP_ECO_CLOCK_STRONG_CELL=BUFx12f_ASAP7_75t_R TOP_ECO_ROUTE_SLEW_PS=256
# The second stage runs only where the first one's routed top needs more than the
# swaps can give. The swaps took 18.3 ps of setup with two cells in the chain of
# record (top-eco4-6, -8.1 to +10.2 ps), and release-3's first stage ended at -7.9 ps
# in the flow's report. A first stage within 20 ps of setup, with hold, slew and
# capacitance met, is therefore copied as it is, which saves the second stage's new
# route of about 85 minutes.
TOP_REBUILD2_SKIP_SETUP_PS ?= 20
top-rebuild2:
	if tclsh flow/ntd_top/rebuild_skip.tcl $(TOP_REBUILD1_WORK)/logs/6_report.json $(TOP_REBUILD2_SKIP_SETUP_PS); then \
	  mkdir -p $(TOP_REBUILD2_WORK) && rsync -a --delete $(TOP_REBUILD1_WORK)/ $(TOP_REBUILD2_WORK)/; \
	else \
	  $(MAKE) --no-print-directory top-eco TOP_ECO_SOURCE=$(TOP_REBUILD1_WORK) TOP_ECO_WORK=$(TOP_REBUILD2_WORK) \
	    TOP_ECO_SKEW_ROUNDS=3 TOP_ECO_PULL_GAIN_PS=20 TOP_ECO_SKEW_SETUP_PS=40 \
	    TOP_ECO_CLOCK_STRONG_CELL=BUFx12f_ASAP7_75t_R TOP_ECO_ROUTE_SLEW_PS=256; \
	fi
top-rebuild3:
	test "$$(realpath -m $(TOP_REBUILD_FINAL_WORK))" != "$$(realpath -m $(TOP_ECO8_WORK))"
	$(MAKE) --no-print-directory top-vt TOP_VT_SOURCE=$(TOP_REBUILD2_WORK) TOP_VT_WORK=$(TOP_REBUILD_FINAL_WORK)

# the top's own abstract and timing views, one openroad session a corner
top-views:
	for corner in slow fast typical; do \
	  $(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_view.tcl ABSTRACT_STAGE=6_final \
	    ABSTRACT_CORNER=$$corner RUN_LOG_NAME_STEM=6_final_view_$$corner || exit 1; done
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/ntd_top/abstract_lef.tcl RUN_LOG_NAME_STEM=6_final_abstract_lef

TOP_REPORT_SCRIPT ?= $(CURDIR)/flow/ntd_top/report.tcl
top-report:
	$(top_flow) run RUN_SCRIPT=$(TOP_REPORT_SCRIPT) RUN_LOG_NAME_STEM=$(basename $(notdir $(TOP_REPORT_SCRIPT)))

# feed points of the bumps for signoff's [power] table
top-bumps: top-floorplan
	TOP_RESULTS=$(TOP_RESULTS) TOP_WORK=$(TOP_WORK) openroad -no_init -exit -threads 1 flow/ntd_top/sources.tcl </dev/null

# placed views of both levels for the README
picture_gui = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$USER} \
  $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) openroad -gui -no_init -threads $(TOP_THREADS)
PICTURE_WIDTH ?= 800

pictures:
	@mkdir -p $(TOP_WORK)/pictures doc/images
	PICTURE_DB=$(abspath $(LANE_VIEWS))/3_place.odb PICTURE_FILE=$(TOP_WORK)/pictures/ntd_lane_placed.png \
	  $(picture_gui) flow/common/layout_picture.tcl </dev/null
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_FILE=$(TOP_WORK)/pictures/ntd_top_placed.png \
	  $(picture_gui) flow/common/layout_picture.tcl </dev/null
	for level in ntd_lane ntd_top; do \
	  klayout -zz -rd source=$(TOP_WORK)/pictures/$${level}_placed.png -rd target=doc/images/$${level}_placed.png \
	    -rd width=$(PICTURE_WIDTH) -r flow/common/layout_picture.py || exit 1; done

# routed views of the final databases of both levels for the README
pictures-routed:
	@mkdir -p $(TOP_WORK)/pictures doc/images
	PICTURE_DB=$(abspath $(LANE_VIEWS))/6_final.odb PICTURE_FILE=$(TOP_WORK)/pictures/ntd_lane_routed.png \
	  $(picture_gui) flow/common/layout_picture.tcl </dev/null
	PICTURE_DB=$(TOP_RESULTS)/6_final.odb PICTURE_FILE=$(TOP_WORK)/pictures/ntd_top_routed.png \
	  $(picture_gui) flow/common/layout_picture.tcl </dev/null
	for level in ntd_lane ntd_top; do \
	  klayout -zz -rd source=$(TOP_WORK)/pictures/$${level}_routed.png -rd target=doc/images/$${level}_routed.png \
	    -rd width=$(PICTURE_WIDTH) -r flow/common/layout_picture.py || exit 1; done

top-clean:
	rm -rf $(TOP_WORK)
