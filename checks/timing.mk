CHECKS_TIMING ?= build/checks/timing
CHECKS_TIMING_CPU ?= 5
CHECK_CORNERS ?= slow fast typical
CHECK_MODES ?= func shift

# final layouts, and the sign-off command's extraction with % for the corner
CHECK_LANE_ODB ?= $(LANE_FINAL)/6_final.odb
CHECK_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
CHECK_LANE_NETLIST ?= $(LANE_FINAL)/6_final.v
CHECK_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
CHECK_LANE_SPEF ?= build/signoff/ntd_lane/parasitics/%.spef
CHECK_TOP_SPEF ?= build/signoff/ntd_top/parasitics/%.spef

# clock targets of the specification (clocking), in ps
CLOCK_INSERTION_PS ?= 595
CLOCK_TOP_TO_LANE_PS ?= 365
CLOCK_LANE_INSERTION_PS ?= 230
CLOCK_LANE_SKEW_PS ?= 80
CLOCK_LEVELS_SKEW_PS ?= 100
CLOCK_PORT_OFFSET_PS ?= 40
# In shift scan_en reaches every register, and sign-off's limit is 5% of the 10 ns
# period there; the own check keeps the same 7 ps below it as in func.
CLOCK_PORT_OFFSET_SHIFT_PS ?= 493
port_offset = $(if $(filter shift,$(1)),$(CLOCK_PORT_OFFSET_SHIFT_PS),$(CLOCK_PORT_OFFSET_PS))

# floorplan and cell targets, utilization within two points of the 54% that
# the specification sizes the lane for
TARGETS_UTILIZATION_MIN_PCT ?= 52
TARGETS_UTILIZATION_MAX_PCT ?= 56
TARGETS_CHANNEL_UM ?= 12
TARGETS_SLVT_PCT ?= 25
TARGETS_LANES ?= 4
TARGETS_HALO_X ?= $(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' flow/ntd_lane/config.mk)
TARGETS_HALO_Y ?= $(shell sed -n 's/^export MACRO_ROWS_HALO_Y *= *//p' flow/ntd_lane/config.mk)

# liberty of a corner
# The platform's lists are read from the flow itself, so that the checks time
# the LVT, RVT and SLVT files that the lane was built with.
check_sram_liberty = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
# the sign-off command names its extractions by the kit's corner
check_spef_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
check_corner_set = $(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))
check_liberty = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ntd_lane/config.mk print-$(call check_corner_set,$(1))_NLDM_LIB_FILES \
  | sed 's/^[^:]*: //') $(check_sram_liberty)

check_run = bash checks/targets_run.sh
check_sta = taskset -c $(CHECKS_TIMING_CPU) sta -no_init -no_splash -threads 1 -exit
check_openroad = taskset -c $(CHECKS_TIMING_CPU) openroad -no_init -no_splash -threads 1 -exit
clock_limits = CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) CLOCK_TOP_TO_LANE_PS=$(CLOCK_TOP_TO_LANE_PS) \
  CLOCK_LANE_INSERTION_PS=$(CLOCK_LANE_INSERTION_PS) CLOCK_LANE_SKEW_PS=$(CLOCK_LANE_SKEW_PS) \
  CLOCK_LEVELS_SKEW_PS=$(CLOCK_LEVELS_SKEW_PS) CLOCK_PORT_OFFSET_PS=$(CLOCK_PORT_OFFSET_PS)
targets_limits = TARGETS_UTILIZATION_MIN_PCT=$(TARGETS_UTILIZATION_MIN_PCT) \
  TARGETS_UTILIZATION_MAX_PCT=$(TARGETS_UTILIZATION_MAX_PCT) TARGETS_CHANNEL_UM=$(TARGETS_CHANNEL_UM) \
  TARGETS_SLVT_PCT=$(TARGETS_SLVT_PCT) TARGETS_LANES=$(TARGETS_LANES) \
  TARGETS_HALO_X=$(TARGETS_HALO_X) TARGETS_HALO_Y=$(TARGETS_HALO_Y)

# corner, mode, SDC
check_session = CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_SDC=$(3) CHECK_LIBERTY='$(call check_liberty,$(1))'
flat_inputs = FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  FLAT_LANE_SPEF=$(subst %,$(call check_spef_corner,$(1)),$(CHECK_LANE_SPEF)) \
  FLAT_TOP_SPEF=$(subst %,$(call check_spef_corner,$(1)),$(CHECK_TOP_SPEF))

.PHONY: check-flat-timing check-flat-timing-bad check-clocks check-clocks-bad \
  check-floorplan-targets check-floorplan-targets-bad

# one sta session for each mode and corner
check-flat-timing:
	@failed=""; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES), \
	  $(call check_session,$(corner),$(mode),constraints/ntd_top_$(mode).sdc) $(call flat_inputs,$(corner)) \
	  CHECK_REPORT=$(CHECKS_TIMING)/flat_timing_$(mode)_$(corner).txt \
	  $(check_run) $(check_sta) checks/flat_timing.tcl || failed="$$failed $(mode)/$(corner)";)) \
	if [ -n "$$failed" ]; then echo "FAIL check-flat-timing:$$failed"; exit 1; fi; \
	echo "PASS check-flat-timing"

# the core clock at a tenth of its period must fail setup
check-flat-timing-bad:
	@mkdir -p $(CHECKS_TIMING)/bad
	@sed 's/-period 943 /-period 94 /' constraints/ntd_top_func.sdc > $(CHECKS_TIMING)/bad/ntd_top_func.sdc
	@grep -q -- '-period 94 ' $(CHECKS_TIMING)/bad/ntd_top_func.sdc
	@$(call check_session,slow,func,$(CHECKS_TIMING)/bad/ntd_top_func.sdc) $(call flat_inputs,slow) \
	  CHECK_REPORT=$(CHECKS_TIMING)/bad/flat_timing_func_slow.txt \
	  $(check_run) --expect-fail "setup WNS" $(check_sta) checks/flat_timing.tcl

# the lane alone from its database, then both levels flat
check-clocks:
	@failed=""; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES), \
	  $(call check_session,$(corner),$(mode),constraints/ntd_lane_$(mode).sdc) $(clock_limits) \
	  CLOCK_PORT_OFFSET_PS=$(call port_offset,$(mode)) CLOCK_SCOPE=lane CLOCK_LANE_ODB=$(CHECK_LANE_ODB) CLOCK_LANE_SPEF=$(subst %,$(call check_spef_corner,$(corner)),$(CHECK_LANE_SPEF)) \
	  CHECK_REPORT=$(CHECKS_TIMING)/clock_targets_lane_$(mode)_$(corner).txt \
	  $(check_run) $(check_openroad) checks/clock_targets.tcl || failed="$$failed lane/$(mode)/$(corner)";)) \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES), \
	  $(call check_session,$(corner),$(mode),constraints/ntd_top_$(mode).sdc) $(call flat_inputs,$(corner)) \
	  $(clock_limits) CLOCK_PORT_OFFSET_PS=$(call port_offset,$(mode)) CLOCK_SCOPE=flat CHECK_REPORT=$(CHECKS_TIMING)/clock_targets_flat_$(mode)_$(corner).txt \
	  $(check_run) $(check_sta) checks/clock_targets.tcl || failed="$$failed flat/$(mode)/$(corner)";)) \
	if [ -n "$$failed" ]; then echo "FAIL check-clocks:$$failed"; exit 1; fi; \
	echo "PASS check-clocks"

# a lane skew target of 1 ps must fail
check-clocks-bad:
	@$(call check_session,slow,func,constraints/ntd_lane_func.sdc) $(clock_limits) CLOCK_LANE_SKEW_PS=1 \
	  CLOCK_SCOPE=lane CLOCK_LANE_ODB=$(CHECK_LANE_ODB) CLOCK_LANE_SPEF=$(subst %,$(call check_spef_corner,slow),$(CHECK_LANE_SPEF)) \
	  CHECK_REPORT=$(CHECKS_TIMING)/bad/clock_targets_lane_func_slow.txt \
	  $(check_run) --expect-fail "ntd_lane clk skew" $(check_openroad) checks/clock_targets.tcl

check-floorplan-targets:
	@failed=""; \
	for level in ntd_lane:$(CHECK_LANE_ODB) ntd_top:$(CHECK_TOP_ODB); do \
	  $(targets_limits) TARGETS_LEVEL=$${level%%:*} TARGETS_ODB=$${level#*:} \
	  CHECK_REPORT=$(CHECKS_TIMING)/floorplan_targets_$${level%%:*}.txt \
	  $(check_run) $(check_openroad) checks/floorplan_targets.tcl || failed="$$failed $${level%%:*}"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-floorplan-targets:$$failed"; exit 1; fi; \
	echo "PASS check-floorplan-targets"

# channels of at most 5 um must fail on the 10 um of the floorplan
check-floorplan-targets-bad:
	@$(targets_limits) TARGETS_CHANNEL_UM=5 TARGETS_LEVEL=ntd_top TARGETS_ODB=$(CHECK_TOP_ODB) \
	  CHECK_REPORT=$(CHECKS_TIMING)/bad/floorplan_targets_ntd_top.txt \
	  $(check_run) --expect-fail "channel" $(check_openroad) checks/floorplan_targets.tcl
