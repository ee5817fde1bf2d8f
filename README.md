# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_top routed](doc/images/ntd_top_routed.png)

The top after its ECO (run `top-r2-eco-3`): the four lanes along the south edge with their reserved M6 bands, the bank SRAMs in pairs above them, and the bus strip between. The routed lane is in [doc/images/ntd_lane_routed.png](doc/images/ntd_lane_routed.png).

**Status: not signed off. RTL frozen.** Both levels have been through every stage of the flow to GDS and a complete `signoff run`. The lane's verdict is SIGNOFF OPEN (every miss is in `signoff/pending`). The top now passes static drop, DRC, LVS, routing, macros and hold. Its full run read SIGNOFF FAIL on slack and electrical, which signoff/pending did not yet list as they stand; with the rows renewed, the same groups rerun alone read OPEN, so the top's verdict is SIGNOFF OPEN on setup, texel outputs, slew and capacitance, with levels open on the lane. Figures below come from the RTL, constraints and flow of commit `24d9724` and the runs named in [runs/index.rst](runs/index.rst): the lane from run `lane-base` and its sign-off `lane-signoff-2`, the top from run `top-r2`, its ECO `top-r2-eco-3` and that ECO's sign-off `top-r2-eco-3-signoff`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency, workload | at most 74 cycles | 72 | bench `test=workload` |
| every texel against the model | all | all 11 runs pass | bench, all runs |
| coverage of lines and branches | at least 90% | 100% and 100% at both levels | `signoff --only coverage` (CI) |
| mutants | sign-off's bar | pass at both levels, one survivor at the top | `lane-signoff-2`, `top-r2-eco-3-signoff` |
| lane setup, func | 0 | SS -15.9 ps (89 of 10,974 endpoints, TNS -428.9 ps), TT +50.4 ps, FF +78.0 ps | `lane-signoff-2` |
| lane setup, shift | 0 | SS +5,345 ps | `lane-signoff-2` |
| lane hold, func and shift | 0 | SS +34.2 ps, TT +21.3 ps, FF +10.3 ps | `lane-signoff-2` |
| lane routing | no marker | 3 markers at SRAM output pins | `lane-signoff-2` |
| lane DRC and LVS | clean | clean | `lane-signoff-2` |
| lane utilization, final layout | 54% (52 to 56 in the own check) | 56.6% | own check on `lane-base` |
| lane static IR drop at the virus power | 0.8% | 0.31% | `lane-signoff-2` |
| lane static IR drop at 1.25 times the virus power | 1.0% | 0.37% VDD, 0.36% VSS | own check on `lane-base` |
| top setup, func | 0 | SS -246.1 ps (48 of 9,098 endpoints, TNS -3.24 ns), TT -43.0 ps (1 endpoint), FF met; -104.1 ps at SS before the ECO | `top-r2-eco-3-signoff` |
| top output ports, func | 0 | SS -235.7 ps (16 of 111 texel outputs), TT -116.7 ps, FF -35.1 ps; -63.0 ps at SS before the ECO | `top-r2-eco-3-signoff` |
| top setup, shift | 0 | SS +4,906 ps | `top-r2-eco-3-signoff` |
| top hold, func and shift | 0 | SS +33.3 ps, TT +17.0 ps, FF +4.1 ps in func; SS +27.9 ps, TT +15.2 ps, FF +4.1 ps in shift | `top-r2-eco-3-signoff` |
| top slew and capacitance | 320 ps, the cells' limits | 171 pins over at SS (worst 840 ps), 159 at TT, 155 at FF; one output over its capacitance limit (93.2 fF against 92.16 fF) | `top-r2-eco-3-signoff` |
| top port registers from the mean arrival | 47 ps | met at every corner | `top-r2-eco-3-signoff` (clocks) |
| top routing | no marker | 0 markers | `top-r2-eco-3-signoff` |
| top DRC and LVS | clean | clean | `top-r2-eco-3-signoff` |
| top static IR drop at the virus power | 1.6% | 0.61% VDD, 0.56% VSS; 3.99% and 4.36% before the IR fix | `top-r2-eco-3-signoff`; before: `top-trunk-signoff` |
| top static IR drop at 1.25 times the virus power | 2.0% | 0.73% VDD, 0.69% VSS; 4.86% and 5.31% before the IR fix | own check on `top-r2-eco-3`; before: `top-trunk` |
| flat timing across both levels | 0 | func: setup SS -251.9 ps (TNS -18.5 ns), TT -121.1 ps, FF -39.5 ps, hold met; shift: setup met, hold TT -17.6 ps at the bank 3 SRAM | own check on `top-r2-eco-3` |
| clock insertion, SS | 595 ps | 551.9 ps | own check on `top-r2-eco-3` |
| port to lane clock pin, SS | 340 ps | 345.3 to 367.3 ps | own check on `top-r2-eco-3` |
| inside a lane, SS | 230 ps | 197.2 ps alone, about 170 ps in the top | own check |
| skew inside a lane | 80 ps | 23.5 ps | own check |
| skew across levels | 100 ps | 58.4 ps at SS | own check on `top-r2-eco-3` |
| port registers within 40 ps of their level's mean | 40 ps | top 29.6 ps in func and in shift, where all 2,070 top registers are on port paths; lanes at most 15.6 ps | own check on `top-r2-eco-3` |
| SLVT share | at most 25% a level | lane 2.0%, top 7.1% | own check on `lane-base`, `top-r2-eco-3` |
| lane outline | square | 141.48 x 141.48 um | `lane-base` |
| die | 2:1 | 623.70 x 311.85 um | `top-r2` |
| channels between lanes | at most 12 um | 10.01 um | own check on `top-r2-eco-3` |
| reserved M6 over each lane | one third | 33.4% in six bands | floorplan check (CI) |
| lane cells at synthesis | 27,000 estimated, 81,000 allowed | 72,432 | `lane-base` |
| scan chains | 4 a lane, 2 + 1 in the top | all 19 flushed in the final netlists (22,962 flops on clk, 45 on cfg_clk) | own scan check on `top-r2-eco-3` |
| both modes close at every level | sign-off | not met | |

IR maps at 1.25 times the virus power: the top's [VDD](doc/images/ntd_top_ir_VDD.png) and [VSS](doc/images/ntd_top_ir_VSS.png) after the fix and [VDD](doc/images/ntd_top_ir_VDD_before.png) and [VSS](doc/images/ntd_top_ir_VSS_before.png) before it, and the lane's [VDD](doc/images/ntd_lane_ir_VDD.png) and [VSS](doc/images/ntd_lane_ir_VSS.png).

## What is closed and what is open

RTL freeze: the RTL and SRAM models are frozen as of commit `68e1509`, their last change. Any later change to them needs a reason from a report, a review or a failing test, named in its commit.

Closed: the specification, interface document and design review table, the Murphi models of the bank protocol, the reference model, the RTL of both levels (frozen), the self-checking bench with 100% line and branch coverage, mutation testing at both levels, constraints for `func` and `shift`, scan stitching by location with its shift simulation, both levels' flows from RTL to GDS, the lane's clock tree and views, the top's clock trunk, the top's static drop after the grid fix ([runs/top-ir-probe.rst](runs/top-ir-probe.rst)), the top's hold after its ECO, the ECO stage of both levels, the hand-off views, and the own checks listed under Use, each seen to fail on its bad input.

Open:
- the lane misses setup at SS by 15.9 ps on the threshold unit's bias-select path, and its router left three markers at SRAM output pins. The ECO on extracted parasitics reached +8.7 ps setup and +15.0 ps hold before routing, but its detailed routing needs 24 GB and was stopped twice beside the top's ([runs/lane-route.rst](runs/lane-route.rst));
- the lane's final utilization is 56.6% against the 54% that it was sized for, because the lane has no clock gates (design review T2), and the lane and die outlines were not grown to match;
- the top misses setup at SS by 246 ps (48 endpoints) and its texel outputs by 236 ps, and 171 pins are over the slew limit, all on the result-bus hops that the ECO buffered and that the router then took round through the bus strip, because the M6 bands over the lanes were full; before the ECO the top missed setup by 104 ps and hold by 10 ps. An ECO that routes every net again from a new global route (`TOP_ECO_ROUTE = global`) was killed for memory in its detailed routing and has not been run again ([runs/top-r2.rst](runs/top-r2.rst));
- the trunk reaches the lane clock pins at 345 to 367 ps at SS against the 340 ps that the plan gives the top, because the spine from the west port to the farthest tap is 550 um long;
- the flat check reads hold at TT 17.6 ps short on the fill unit's write data into the bank 3 SRAM in shift, where sign-off's TT hold passes; the ECO repairs hold at SS and FF only;
- the growth of the lane (T1), the removal of clock gates (T2), the clock trunk and the new grid have not had a review of their own;
- `make signoff` has not been run end to end since the ECO stage joined it; the runs above were made stage by stage with the same targets;
- the locked limits give the scan ports no budget in `func`, so the top's configuration holds them to 380 ps there;
- the flat timing check's bad input fails on setup, which the design also fails, so it shows little until setup closes.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, Debian's `rumur`. `scripts/install.sh` checks them.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs, then `make ci` |
| `make ci` | `signoff --only lock,design,bench,mutants,coverage` at both levels beside the lane flow through detailed placement, the floorplan and chain check on the placed lane and on a bad input, `signoff --early` on the placed lane and on the top's netlist |
| `make signoff` | both levels from the sources to GDS, `signoff run` at each, then every own check and its bad input |
| `make handoff` | GDS, LEF, Liberty for three corners, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make lane-final`, `make top-final` | the flows into `build/ntd_lane/base/` and `build/ntd_top/` |
| `make top-eco`, `make lane-eco` | the ECO on a copy of the routed top in `build/ntd_top_eco/`, the top's final database, and on a copy of the lane in `build/ntd_lane/eco/` |
| `make lane-abstract`, `make top-views`, `make pictures` | views written one corner a session, layout pictures |
| `make scan-lane`, `make scan-top`, `make scan-bad` | the scan shift simulation |
| `make check-flat-timing`, `make check-clocks`, `make check-floorplan-targets` | flat timing across levels, clock targets, utilization, channels and SLVT, each with a `-bad` target |
| `make check-four-state`, `make check-ir-lane`, `make check-ir-top` | the four-state simulation and the drop at 1.25 times the virus power, each with a `-bad` target |
| `make bench`, `make model`, `make vectors` | bench runs outside sign-off, the Murphi models, the generated vectors |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, layout pictures |
| `rtl/`, `macros/` | RTL, one module per file, and the project's SRAM models |
| `model/` | reference model, vector generator, Murphi models |
| `tb/`, `tests/` | testbench, model tests, generated vectors and the floorplan check's bad input |
| `constraints/` | SDC by level and mode, and the flows' own |
| `flow/` | synthesis, scan, clock-tree, ECO and view scripts, each level's settings and hooks |
| `checks/` | the project's own checks run by `make signoff` |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items, design files |
| `runs/` | run table and records |
| `scripts/` | CI, sign-off and install scripts, the floorplan check |
