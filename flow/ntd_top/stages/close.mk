# closing stage after the top's threshold swaps: later capture clocks by threshold
# (flow/ntd_top/stages/clock_vt.tcl) on a copy of the swaps' routed top, in
# build/ntd_top_close/, which is then the top's final database. On a top that meets
# setup by TOP_CLOSE_SETUP_PS already it makes no swap, and only the finish is repeated.
TOP_CLOSE_WORK ?= $(CURDIR)/build/ntd_top_close
TOP_CLOSE_SETUP_PS ?= 5
TOP_CLOSE_HOLD_PS ?= 5
TOP_CLOSE_SWAPS ?= 20
TOP_FINAL_WORK := build/ntd_top_close

.PHONY: top-close
top-close: override TOP_WORK = $(TOP_CLOSE_WORK)
top-close: top-lane-views
	test "$$(realpath -m $(TOP_CLOSE_WORK))" != "$$(realpath -m $(TOP_REBUILD_FINAL_WORK))"
	test -f $(TOP_REBUILD_FINAL_WORK)/results/6_final.odb
	mkdir -p $(TOP_CLOSE_WORK)
	rsync -a --delete --delete-excluded $(addprefix --exclude=/,$(top_eco_products)) $(TOP_REBUILD_FINAL_WORK)/ $(TOP_CLOSE_WORK)/
	cp -p $(TOP_REBUILD_FINAL_WORK)/results/5_2_route.odb $(TOP_RESULTS)/5_2_route_routed.odb
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/ntd_top/stages/clock_vt.tcl ECO_VT_SETUP_PS=$(TOP_CLOSE_SETUP_PS) \
	  ECO_VT_HOLD_PS=$(TOP_CLOSE_HOLD_PS) ECO_VT_SWAPS=$(TOP_CLOSE_SWAPS) ECO_CLOCK_SLEW_PS=$(TOP_ECO_CLOCK_SLEW_PS) \
	  RUN_LOG_NAME_STEM=5_3_clock_vt
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_3_vt_apply
	test -f $(TOP_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory top-eco-finish TOP_ECO_WORK=$(TOP_CLOSE_WORK)
