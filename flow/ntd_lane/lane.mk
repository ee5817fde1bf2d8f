LANE_VARIANT ?= base
LANE_CONFIG ?= flow/ntd_lane/config.mk
LANE_CPUS ?= 7-14
LANE_THREADS ?= $(if $(NUM_CORES),$(NUM_CORES),8)
LANE_CI_VARIANT ?= ci
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
LANE_WORK ?= $(CURDIR)/build/ntd_lane
lane_dir = $(LANE_WORK)/$(LANE_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so only the command line can add DFFHQx4,
# which has no scan twin.
lane_orfs = taskset -c $(LANE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) NUM_CORES=$(LANE_THREADS) \
  RESULTS_DIR=$(lane_dir) LOG_DIR=$(lane_dir)/logs REPORTS_DIR=$(lane_dir)/reports \
  OBJECTS_DIR=$(lane_dir)/objects DONT_USE_CELLS='$(LANE_DONT_USE)'

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-eco lane-eco-finish lane-vt lane-report lane-abstract lane-ci lane-clean

lane-synth:
	$(lane_orfs) synth

lane-floorplan:
	$(lane_orfs) floorplan

lane-place:
	$(lane_orfs) place

lane-cts:
	$(lane_orfs) cts

lane-route:
	$(lane_orfs) route

# fill, extraction, final report and GDS
lane-final:
	$(lane_orfs) finish

# ECO on a copy of a routed variant
# The copy keeps the routed database as 5_2_route_routed.odb and leaves out what the ECO
# and finish write, so the stage can be run again. The flow's steps after detailed
# routing are called by name, because its own targets would also rebuild any earlier
# stage whose sources changed after the copied run.
LANE_ECO_SOURCE ?= base
LANE_ECO_VARIANT ?= eco
ECO_SETUP_MARGIN ?= 20
ECO_SLEW_MARGIN ?= 10
ECO_CAPACITANCE_SCALE ?= 1.0
ECO_ROUTE ?= guides
# Clock pins over 58 ps at SS, the worst loaded corner, move to a nearer leaf; sign-off
# holds clock pins to 60 ps at TT, which read 0.92 times SS on the lane.
ECO_CLOCK_SLEW_PS ?= 58
# The ECO repairs hold at all three corners that sign-off times, TT included.
ECO_CORNERS ?= slow fast typical
# Inputs whose hold buffers from the flow are taken off before the ECO's repair, which
# pads again what the 40 ps minimum input delay leaves short (eco_inputs.tcl). On the
# fill inputs the flow's 818 buffers gave the lane's view about 75 ps of setup, and the
# flat timing of the top missed the fill bus to u_lane3 by 41.7 ps through them.
ECO_INPUT_HOLD_PORTS ?= wfill_*
eco_source_dir = $(LANE_WORK)/$(LANE_ECO_SOURCE)
eco_products = /5_2_route.odb /5_2_route_routed.odb /5_3_* /5_route.* /6_* /maze_eco.log /5_2_route_eco.spef \
  /ntd_lane.lef /ntd_lane_*.lib /objects/ntd_lane_* /logs/5_3_* /logs/6_* \
  /reports/5_route_eco_drc.rpt /reports/5_3_* /reports/6_*
lane-eco: override LANE_VARIANT = $(LANE_ECO_VARIANT)
lane-eco:
	test "$(LANE_ECO_VARIANT)" != "$(LANE_ECO_SOURCE)"
	test -f $(eco_source_dir)/5_2_route.odb
	mkdir -p $(lane_dir)
	rsync -a --delete --delete-excluded $(addprefix --exclude=,$(eco_products)) $(eco_source_dir)/ $(lane_dir)/
	cp -p $(eco_source_dir)/5_2_route.odb $(lane_dir)/5_2_route_routed.odb
	$(if $(strip $(ECO_INPUT_HOLD_PORTS)),$(lane_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_inputs_run.tcl \
	  ECO_INPUT_HOLD_PORTS='$(ECO_INPUT_HOLD_PORTS)' RUN_LOG_NAME_STEM=5_3_eco_inputs)
	$(lane_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAPACITANCE_SCALE=$(ECO_CAPACITANCE_SCALE) \
	  ECO_ROUTE=$(ECO_ROUTE) ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) CORNERS='$(ECO_CORNERS)' \
	  RUN_LOG_NAME_STEM=5_3_eco
	$(MAKE) --no-print-directory lane-eco-finish LANE_ECO_VARIANT=$(LANE_ECO_VARIANT)

# fill, final report and GDS of the ECO's routed database
lane-eco-finish: override LANE_VARIANT = $(LANE_ECO_VARIANT)
lane-eco-finish:
	test -f $(lane_dir)/5_2_route.odb
	$(lane_orfs) do-5_3_fillcell
	$(lane_orfs) do-5_route do-5_route.sdc
	$(lane_orfs) do-finish
	$(lane_orfs) do-gds

# threshold swaps on the ECO's routed lane, as for the top (flow/common/vt_swap.tcl)
# The lane of the rebuild read setup at SS -15.1 ps after its ECO, in sign-off as in the
# flow's extraction, on u_threshold's bias and clamp, which its repair had taken to
# +20 ps on the estimate before the reroute. Cells of the worst path go to SLVT one at a time,
# keeping every route, until the path reaches 5 ps with hold above 5 ps.
LANE_VT_SOURCE ?= eco
LANE_VT_VARIANT ?= vt
LANE_VT_SETUP_PS ?= 5
LANE_VT_HOLD_PS ?= 5
LANE_VT_SWAPS ?= 60
lane-vt: override LANE_VARIANT = $(LANE_VT_VARIANT)
lane-vt:
	test "$$(realpath -m $(lane_dir))" != "$$(realpath -m $(LANE_WORK)/$(LANE_VT_SOURCE))"
	test -f $(LANE_WORK)/$(LANE_VT_SOURCE)/5_2_route.odb
	mkdir -p $(lane_dir)
	rsync -a --delete --delete-excluded $(addprefix --exclude=,$(eco_products)) $(LANE_WORK)/$(LANE_VT_SOURCE)/ $(lane_dir)/
	cp -p $(LANE_WORK)/$(LANE_VT_SOURCE)/5_2_route.odb $(lane_dir)/5_2_route_routed.odb
	$(lane_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl ECO_VT_SETUP_PS=$(LANE_VT_SETUP_PS) \
	  ECO_VT_HOLD_PS=$(LANE_VT_HOLD_PS) ECO_VT_SWAPS=$(LANE_VT_SWAPS) CORNERS='$(ECO_CORNERS)' \
	  RUN_LOG_NAME_STEM=5_3_vt_swap
	$(lane_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_3_vt_apply
	test -f $(lane_dir)/5_2_route.odb
	$(MAKE) --no-print-directory lane-eco-finish LANE_ECO_VARIANT=$(LANE_VT_VARIANT)

lane-report:
	$(lane_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ntd_lane/report.tcl RUN_LOG_NAME_STEM=3_lane_report

# abstract and timing views, one openroad session a corner, from the routed lane
# (ABSTRACT_STAGE=3_place gives estimates from the placed one)
ABSTRACT_STAGE ?= 6_final
lane-abstract:
	$(lane_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_view.tcl ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=slow \
	  RUN_LOG_NAME_STEM=$(ABSTRACT_STAGE)_abstract_slow
	$(lane_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_view.tcl ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=fast \
	  RUN_LOG_NAME_STEM=$(ABSTRACT_STAGE)_abstract_fast
	$(lane_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_view.tcl ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=typical \
	  RUN_LOG_NAME_STEM=$(ABSTRACT_STAGE)_abstract_typical
	$(lane_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ntd_lane/abstract_lef.tcl ABSTRACT_STAGE=$(ABSTRACT_STAGE) RUN_LOG_NAME_STEM=$(ABSTRACT_STAGE)_abstract_lef

lane-ci:
	$(MAKE) --no-print-directory lane-place LANE_VARIANT=$(LANE_CI_VARIANT)
	tclsh flow/ntd_lane/ci_check.tcl $(LANE_WORK)/$(LANE_CI_VARIANT)

lane-clean:
	rm -rf $(lane_dir)
