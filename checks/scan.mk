SCAN_WORK ?= build/checks/scan
SCAN_CPU ?= 4
SCAN_LANE_RESULTS ?= $(LANE_FINAL)
SCAN_TOP_RESULTS ?= $(TOP_FINAL)
SCAN_BREAK_CHAIN ?= 1

# the final netlists; a run on the placed databases names
# $(SCAN_WORK)/lane_place/3_place.v and $(SCAN_WORK)/top_place/3_place.v instead
SCAN_LANE_NETLIST ?= $(SCAN_LANE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(SCAN_TOP_RESULTS)/6_final.v

scan_shift = taskset -c $(SCAN_CPU) python3 checks/scan_shift.py
scan_write = mkdir -p $(@D) && SCAN_DATABASE=$< SCAN_NETLIST=$@ taskset -c $(SCAN_CPU) \
  openroad -no_init -threads 1 -exit checks/scan_netlist.tcl > $(@D)/write_netlist.log 2>&1

.PHONY: scan-lane scan-top scan-bad

$(SCAN_WORK)/lane_place/3_place.v: $(SCAN_LANE_RESULTS)/3_place.odb checks/scan_netlist.tcl
	$(scan_write)

$(SCAN_WORK)/top_place/3_place.v: $(SCAN_TOP_RESULTS)/3_place.odb checks/scan_netlist.tcl
	$(scan_write)

scan-lane: $(SCAN_LANE_NETLIST)
	$(scan_shift) --level lane --netlist $(SCAN_LANE_NETLIST) --work $(SCAN_WORK)/lane

scan-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(scan_shift) --level top --netlist $(SCAN_TOP_NETLIST) --lane-netlist $(SCAN_LANE_NETLIST) \
	  --work $(SCAN_WORK)/top

# exits 0 only when the broken copy fails the check
scan-bad: $(SCAN_LANE_NETLIST)
	$(scan_shift) --level lane --netlist $(SCAN_LANE_NETLIST) --work $(SCAN_WORK)/bad \
	  --break-chain $(SCAN_BREAK_CHAIN)
