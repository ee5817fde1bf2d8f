# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_lane routed](doc/images/ntd_lane_routed.png)

The lane after routing (run `lane-base`): the two weight SRAMs on the east edge, the multiply array against their pins, and the six reserved M6 bands. The placed top is in [doc/images/ntd_top_placed.png](doc/images/ntd_top_placed.png).

**Status: not signed off. RTL frozen.** The lane has been through every stage of the flow and a complete `signoff run`. The top has been through every stage of the flow to GDS, with timing far from closed; its sign-off run had not ended when these figures were written. Figures below come from the RTL, constraints and flow of commit `f3a59ba` (the top's from `01f085f`, which only adds a flow setting) and the runs named in [runs/index.rst](runs/index.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency, workload | at most 74 cycles | 72 | bench `test=workload` |
| every texel against the model | all | all 11 runs pass | bench, all runs |
| coverage of lines and branches | at least 90% | 100% and 100% at both levels | `signoff --only coverage` (CI) |
| mutants caught | 26 of 30, 14 of 20 control | pass at both levels | `signoff --only mutants` (CI) |
| lane setup, func, SS | 0 | -15.9 ps WNS, -429 ps TNS, 89 of 10,974 endpoints | `signoff` on `lane-base` |
| lane hold, every mode and corner | 0 | met | `signoff` on `lane-base` |
| lane routing | no marker | 3 markers at SRAM output pins | `lane-base` |
| lane utilization, final layout | 54% (52 to 56 in the own check) | 56.6% | `lane-base`, own check |
| lane SLVT share | at most 25% | 2.0% | `lane-base`, own check |
| lane insertion delay, skew, port registers (SS, extracted) | 230 ps, 80 ps, 40 ps | 197.2 ps, 23.5 ps, 14.6 ps | own check on `lane-signoff` |
| lane clock-pin slew, typical | 60 ps | 21.5 ps | `lane-signoff` |
| lane static IR drop at the virus power | 0.8% | 0.31% | `lane-signoff` |
| lane static IR drop at 1.25 times the virus power | 1.0% | 0.37% VDD, 0.36% VSS | own check on `lane-base` |
| top static IR drop at 1.25 times the virus power | 2.0% | 4.86% VDD, 5.31% VSS before any IR fix (top's own cells alone 2.96% and 3.51%) | own check on `top-base` |
| top setup and hold, final, extracted | 0 | setup -904.3 ps (TNS -155.7 ns, 683 endpoints), hold -135.6 ps (186 endpoints) | `top-base` |
| top routing | no marker | 0 markers | `top-base` |
| top SLVT share | at most 25% | 1.1% | `top-base`, own check |
| lane outline | square | 141.48 x 141.48 um | `lane-base` |
| die | 2:1 | 623.70 x 311.85 um | `top-base` |
| channels between lanes | at most 12 um | 10.01 um | `top-base`, own check |
| reserved M6 over each lane | one third | 33.4% in six bands | floorplan check (CI) |
| lane cells at synthesis | 27,000 estimated, 81,000 allowed | 72,434 | `lane-base` |
| scan chains | 4 a lane, 2 + 1 in the top | the lane's 4 flushed in the final netlist; all 23 in the placed netlists | own scan check |
| both modes close at every level | sign-off | not met | |

## What is closed and what is open

RTL freeze: the RTL and SRAM models are frozen as of commit `68e1509`, their last change. Any later change to them needs a reason from a report, a review or a failing test, named in its commit.

Closed: the specification, interface document and design review table, the Murphi models of the bank protocol, the reference model, the RTL of both levels (frozen), the self-checking bench with 100% line and branch coverage, mutation testing at both levels, constraints for `func` and `shift`, scan stitching by location with its shift simulation, the lane's flow from RTL to GDS with its clock tree, routing and views, and the own checks listed under Use.

Open:
- the lane misses setup at SS by 15.9 ps on the threshold unit's bias-select path, and its router left three markers at SRAM output pins; `make lane-eco` is the scripted repair of both on the routed lane, and its result is in [runs/lane-route.rst](runs/lane-route.rst);
- the lane's final utilization is 56.6% against the 54% that it was sized for, because the lane has no clock gates (design review T2), and the lane and die outlines were not grown to match;
- the top is clocked by the flow's tree builder with the lanes as sinks; the trunk along the routing strip with a tap at each lane and bank channel, which the specification's plan called for, is not built;
- the top's sign-off run, and with it the flat timing, the clock targets across levels and the hand-off views; the top's final layout misses setup by 904 ps on the unbuffered job bus to `u_lane3` and hold by 136 ps at the merge, with 478 ps of clock skew, because the bus repeaters in the channels are not built and repair after global routing is skipped ([runs/top-route.rst](runs/top-route.rst));
- the top's static drop at 1.25 times the virus power reads 4.9% and 5.3% against 2.0% on the final layout, hottest over `u_lane3`; the solver feeds each lane's current in at the middle of its supply pin shapes, which overstates the figure there, but the top's own cells in the bus strip are over the limit as well ([VDD](doc/images/ntd_top_ir_VDD.png), [VSS](doc/images/ntd_top_ir_VSS.png)); the lane's maps are [VDD](doc/images/ntd_lane_ir_VDD.png) and [VSS](doc/images/ntd_lane_ir_VSS.png). No IR fix has been made yet;
- every miss of the lane's sign-off run stands in `signoff/pending`;
- the growth of the lane (T1) and the removal of clock gates (T2) have not had a review of their own;
- the locked limits give the scan ports no budget in `func`, so the top's SDC holds them to 380 ps there.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, Debian's `rumur`. `scripts/install.sh` checks them.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs, then `make ci` |
| `make ci` | `signoff --only lock,design,bench,mutants,coverage` at both levels beside the lane flow through detailed placement, the floorplan and chain check on the placed lane and on a bad input, `signoff --early` on the placed lane and on the top's netlist |
| `make signoff` | both levels from the sources to GDS, `signoff run` at each, then every own check and its bad input |
| `make handoff` | GDS, LEF, Liberty for three corners, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make lane-final`, `make lane-eco`, `make top-final` | the flows into `build/ntd_lane/base/` and `build/ntd_top/` |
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
