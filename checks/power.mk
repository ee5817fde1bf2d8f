POWER_CPUS ?= 6
POWER_OUT = build/checks/power
power_run = taskset -c $(POWER_CPUS)

.PHONY: check-four-state check-four-state-bad check-four-state-netlist check-ir-lane check-ir-top check-ir-bad

# four-state simulation of the RTL
check-four-state:
	$(power_run) checks/four_state.sh

# The merge's lane pointer loses its reset in a copy of its file, and the
# check must find unknown outputs.
check-four-state-bad:
	@$(power_run) checks/four_state.sh --drop-reset; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^four-state: .* = .*x' $(POWER_OUT)/four_state_drop_reset/run.log; then \
	  echo "check-four-state-bad: the check failed on the edited copy, as it must"; \
	else echo "check-four-state-bad: the check did not fail on the edited copy (exit $$status)"; exit 1; fi

check-four-state-netlist:
	$(power_run) checks/four_state.sh --netlist

# static drop at 1.25 times the power-virus power
IR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
IR_SCALE ?= 1.25
IR_LANE_LIMIT_PCT ?= 1.0
IR_TOP_LIMIT_PCT ?= 2.0
IR_LANE_ODB ?= $(LANE_FINAL)/6_final.odb
IR_LANE_SPEF ?= $(LANE_FINAL)/6_final.spef
IR_LANE_VIEWS ?= $(LANE_FINAL)
IR_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
IR_TOP_SPEF ?= $(TOP_FINAL)/6_final.spef
IR_LIBS ?= $(foreach vt,L R SL,$(sort $(wildcard $(IR_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_TT_nldm_2*.lib*)))
LANE_POWER_MW ?=

# The power of each instance comes from a session with Liberty, and the grid
# is solved in one without, since the solver adds the timer's own power to
# what it is given.
ir_steps = $(power_run) openroad -no_init -exit -threads 1 checks/ir_power.tcl \
  && $(power_run) openroad -no_init -exit -threads 1 checks/ir_drop.tcl

# name, odb, spef, sdc, more libraries, macro powers, limit, scale, output, activity
ir_env = IR_NAME=$(1) IR_ODB=$(2) IR_SPEF=$(3) IR_SDC=$(4) IR_LIBS="$(IR_LIBS) $(5)" IR_MACRO_MW="$(6)" \
  IR_LIMIT_PCT=$(7) IR_SCALE=$(8) IR_OUT=$(9) PLATFORM_DIR=$(IR_PLATFORM) IR_ACTIVITY=$(10)/virus.saif \
  IR_ACTIVITY_SCOPE=$$(sed -n 's/^scope //p' $(10)/activity.txt)

define ir_check
	@test -f $(2) || { echo "ir: no database $(2)"; echo "IR FAIL $(1)"; exit 1; }
	$(power_run) python3 checks/ir_activity.py --level $(1) --odb $(2) --out $(9)/activity
	@rm -f $(9)/VDD.voltage.csv $(9)/VSS.voltage.csv $(9)/summary.txt
	@$(call ir_env,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(9)/activity) sh -c '$(ir_steps)' \
	  </dev/null > $(9)/ir.log 2>&1; \
	grep -E '^(ir:|IR )' $(9)/ir.log | grep -v ' ohm$$'; \
	test -f $(9)/VDD.voltage.csv && test -f $(9)/VSS.voltage.csv && grep -q '^drop VSS' $(9)/summary.txt
endef

# the verdict comes after the maps, so that a failing level has them too
define ir_verdict
	@if grep -q 'PSM-007[0-9]' $(1)/ir.log; then echo "ir: a source lies on no node of the grid, see $(1)/ir.log"; exit 1; fi
	@grep -q '^IR PASS' $(1)/ir.log
endef

define ir_maps
	for net in VDD VSS; do \
	  QT_QPA_PLATFORM=offscreen $(power_run) klayout -z -nc -rx -r checks/ir_map.py \
	    -rd voltages=$(2)/$$net.voltage.csv -rd png=$(POWER_OUT)/ntd_$(1)_ir_$$net.png -rd net=$$net \
	    -rd supply=$$(sed -n 's/^supply_v //p' $(2)/summary.txt) -rd die="$$(sed -n 's/^die_um //p' $(2)/summary.txt)" \
	    -rd macros=$(2)/macros.tsv \
	    -rd title="ntd_$(1) $$net drop at $(IR_SCALE) x the virus power, parasitics $$(sed -n 's/^parasitics //p' $(2)/summary.txt)" \
	    || exit 1; done
endef

check-ir-lane:
	@mkdir -p $(POWER_OUT)/lane
	$(call ir_check,lane,$(IR_LANE_ODB),$(IR_LANE_SPEF),constraints/ntd_lane_func.sdc,$(IR_PLATFORM)/lib/NLDM/fakeram7_64x256.lib,fakeram7_64x256 3.0,$(IR_LANE_LIMIT_PCT),$(IR_SCALE),$(POWER_OUT)/lane)
	$(call ir_maps,lane,$(POWER_OUT)/lane)
	$(call ir_verdict,$(POWER_OUT)/lane)

# each lane draws the power of its own run, given or from check-ir-lane
lane_power_mw = $(or $(LANE_POWER_MW),$(shell sed -n 's/^workload_power_mw //p' $(POWER_OUT)/lane/summary.txt 2>/dev/null))

check-ir-top:
	@mkdir -p $(POWER_OUT)/top
	$(call ir_check,top,$(IR_TOP_ODB),$(IR_TOP_SPEF),constraints/ntd_top_func.sdc,$(IR_PLATFORM)/lib/NLDM/fakeram7_256x256.lib $(IR_LANE_VIEWS)/ntd_lane_typical.lib,fakeram7_256x256 6.0 ntd_lane $(or $(lane_power_mw),missing),$(IR_TOP_LIMIT_PCT),$(IR_SCALE),$(POWER_OUT)/top)
	$(call ir_maps,top,$(POWER_OUT)/top)
	$(call ir_verdict,$(POWER_OUT)/top)

# The lane's activity with every power ten times the check's must fail.
check-ir-bad:
	@test -f $(POWER_OUT)/lane/activity/virus.saif || { echo "check-ir-bad: run check-ir-lane first"; exit 1; }
	@mkdir -p $(POWER_OUT)/bad
	@$(call ir_env,lane-bad,$(IR_LANE_ODB),$(IR_LANE_SPEF),constraints/ntd_lane_func.sdc,$(IR_PLATFORM)/lib/NLDM/fakeram7_64x256.lib,fakeram7_64x256 3.0,$(IR_LANE_LIMIT_PCT),$$(awk 'BEGIN { print $(IR_SCALE) * 10 }'),$(POWER_OUT)/bad,$(POWER_OUT)/lane/activity) \
	  sh -c '$(ir_steps)' </dev/null > $(POWER_OUT)/bad/ir.log 2>&1; \
	grep '^ir: drop' $(POWER_OUT)/bad/ir.log; \
	if grep -q '^IR FAIL lane-bad' $(POWER_OUT)/bad/ir.log && grep -q '^ir: drop .* fail$$' $(POWER_OUT)/bad/ir.log; then \
	  echo "check-ir-bad: the check failed at ten times the power, as it must"; \
	else echo "check-ir-bad: the check did not fail at ten times the power"; exit 1; fi
