export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash

RTL := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := $(sort $(wildcard macros/*.v))
BENCH := $(sort $(wildcard tb/*.sv))
BENCH_THREADS ?= 4

.PHONY: all ci bench vectors model-test model signoff signoff-lane signoff-top handoff clean

all: ci

# the final database of each level: the threshold swaps after the lane's ECO stage
# (lane-vt), and those at the end of the top's rebuild chain (top-rebuild3)
LANE_FINAL ?= build/ntd_lane/vt
TOP_FINAL_WORK ?= build/ntd_top_final
TOP_FINAL ?= $(TOP_FINAL_WORK)/results

-include flow/ntd_lane/lane.mk
-include flow/ntd_top/top.mk
-include $(wildcard flow/ntd_top/stages/*.mk)
-include model/murphi/model.mk
-include $(wildcard checks/*.mk)

# bench on the rtl, outside sign-off
build/bench/obj/Vntd_tb: $(RTL) $(MACRO_MODELS) $(BENCH)
	verilator --binary --timing -j $(BENCH_THREADS) --top-module ntd_tb -Mdir build/bench/obj \
		-Wno-fatal $(RTL) $(MACRO_MODELS) $(BENCH)

bench: build/bench/obj/Vntd_tb
	@python3 -c 'import json; [print(r.replace(" ", ",")) for r in json.load(open("designs/ntd_top.json"))["bench"]["plusargs"]]' | \
	while read run; do echo "== $$run"; build/bench/obj/Vntd_tb $${run//,/ } +period_ns=0.943 | grep -E "^(FIGURE|BENCH)" | tail -4; done

vectors:
	python3 model/make_vectors.py

model-test:
	python3 -m unittest discover -s tests -p 'test_*.py' -v

# sign-off groups that need only the sources
signoff-lane:
	signoff run signoff/ntd_lane.toml --only lock,design,bench

signoff-top:
	signoff run signoff/ntd_top.toml --only lock,design,bench

ci:
	bash scripts/ci.sh

# both levels from the sources to GDS, the sign-off command at each, and the own checks
signoff:
	bash scripts/signoff.sh

# GDS, LEF, Liberty, netlist, SPEF, SDC and IR report of both levels for chip integration
# The SDC of each mode is the one that the sign-off run timed, written from constraints/
# with the port budgets referred to the clock tree; the SPEF of each corner is its
# extraction, and the IR report the summary of its static drop run on each rail.
HANDOFF := build/handoff
handoff:
	$(MAKE) --no-print-directory top-views TOP_WORK=$(abspath $(TOP_FINAL_WORK)) LANE_VIEWS=$(LANE_FINAL)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ntd_lane $(HANDOFF)/ntd_top
	for level in ntd_lane:$(LANE_FINAL) ntd_top:$(TOP_FINAL); do \
	  name=$${level%%:*}; from=$${level#*:}; to=$(HANDOFF)/$$name; signed=build/signoff/$$name; \
	  cp $$from/6_final.gds $$to/$$name.gds && cp $$from/6_final.v $$to/$$name.v && \
	  cp $$from/$$name.lef $$to/ && cp $$from/$${name}_slow.lib $$from/$${name}_fast.lib $$from/$${name}_typical.lib $$to/ && \
	  for corner in SS TT FF; do cp $$signed/parasitics/$$corner.spef $$to/$${name}_$$corner.spef || exit 1; done && \
	  for mode in func shift; do cp $$signed/timing/$$mode/SS/effective.sdc $$to/$${name}_$$mode.sdc || exit 1; done && \
	  for net in VDD VSS; do echo "$$net"; grep -E '^(Total power|Supply voltage|Worstcase voltage|Average IR drop|Worstcase IR drop|Percentage drop)' \
	    $$signed/ir/$$net.log | grep -q 'Percentage drop' || exit 1; \
	    grep -E '^(Total power|Supply voltage|Worstcase voltage|Average IR drop|Worstcase IR drop|Percentage drop)' $$signed/ir/$$net.log; \
	  done > $$to/$${name}_ir.rpt \
	  || exit 1; done
	ls -l $(HANDOFF)/*

clean:
	rm -rf build/bench build/signoff
