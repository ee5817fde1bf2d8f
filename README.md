# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_top routed](doc/images/ntd_top_routed.png)

The top after routing (run `top-trunk`): the four lanes along the south edge with their reserved M6 bands, the bank SRAMs in pairs above them, and the bus strip between. The routed lane is in [doc/images/ntd_lane_routed.png](doc/images/ntd_lane_routed.png).

**Status: not signed off. RTL frozen.** Both levels have been through every stage of the flow to GDS and a complete `signoff run`. The lane's verdict is SIGNOFF OPEN (every miss is in `signoff/pending`). The top's run read SIGNOFF FAIL on ir, slack and electrical, which have been listed in `signoff/pending` since, with levels open on the lane. Figures below come from the RTL, constraints and flow of commit `eca203d` and the runs named in [runs/index.rst](runs/index.rst): the lane from run `lane-base` and its sign-off `lane-signoff-2`, the top from run `top-trunk` and its sign-off `top-trunk-signoff`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency, workload | at most 74 cycles | 72 | bench `test=workload` |
| every texel against the model | all | all 11 runs pass | bench, all runs |
| coverage of lines and branches | at least 90% | 100% and 100% at both levels | `signoff --only coverage` (CI) |
| mutants | sign-off's bar | pass at both levels, one survivor at the top | `lane-signoff-2`, `top-trunk-signoff` |
| lane setup, func | 0 | SS -15.9 ps (89 of 10,974 endpoints, TNS -428.9 ps), TT +50.4 ps, FF +78.0 ps | `lane-signoff-2` |
| lane setup, shift | 0 | SS +5,345 ps | `lane-signoff-2` |
| lane hold, func and shift | 0 | SS +34.2 ps, TT +21.3 ps, FF +10.3 ps | `lane-signoff-2` |
| lane routing | no marker | 3 markers at SRAM output pins | `lane-signoff-2` |
| lane DRC and LVS | clean | clean | `lane-signoff-2` |
| lane utilization, final layout | 54% (52 to 56 in the own check) | 56.6% | own check on `lane-base` |
| lane static IR drop at the virus power | 0.8% | 0.31% | `lane-signoff-2` |
| lane static IR drop at 1.25 times the virus power | 1.0% | 0.37% VDD, 0.36% VSS | own check on `lane-base` |
| top setup, func | 0 | SS -259.0 ps (101 of 9,098 endpoints, TNS -8.25 ns), TT -37.5 ps (4 endpoints), FF +96.2 ps | `top-trunk-signoff` |
| top setup, shift | 0 | SS +4,865 ps | `top-trunk-signoff` |
| top hold, func and shift | 0 | SS +16.5 ps, TT -17.6 ps (9 endpoints), FF -43.4 ps (80 endpoints, TNS -867 ps) | `top-trunk-signoff` |
| top slew | 320 ps | 375 pins over at SS, worst 688 ps | `top-trunk-signoff` |
| top port registers from the mean arrival | 47 ps | met at every corner | `top-trunk-signoff` (clocks) |
| top routing | no marker | 0 markers | `top-trunk-signoff` |
| top DRC and LVS | clean | clean | `top-trunk-signoff` |
| top static IR drop at the virus power | 1.6% | 3.99% VDD, 4.36% VSS, before any IR fix | `top-trunk-signoff` |
| top static IR drop at 1.25 times the virus power | 2.0% | 4.86% VDD, 5.31% VSS before any IR fix (the top's own cells alone 2.76% and 3.44%) | own check on `top-trunk` |
| flat timing across both levels | 0 | func: SS setup -263.2 ps (TNS -22.3 ns), TT setup -38.1 ps and hold -17.6 ps, FF hold -43.4 ps; shift: setup met, hold as in func | own check on `top-trunk` |
| clock insertion, SS | 595 ps | 553.0 ps | own check on `top-trunk` |
| port to lane clock pin, SS | 340 ps | 351.3 to 371.8 ps | own check on `top-trunk` |
| inside a lane, SS | 230 ps | 197.2 ps alone, 170.1 to 170.3 ps in the top | own check |
| skew inside a lane | 80 ps | 23.5 ps | own check |
| skew across levels | 100 ps | 81.4 ps at SS, 78.4 ps at TT, 76.4 ps at FF | own check on `top-trunk` |
| port registers within 40 ps of their level's mean | 40 ps | top 28.0 ps in func and 51.5 ps in shift, where all 2,070 top registers are on port paths; lanes at most 17.1 ps | own check on `top-trunk` |
| SLVT share | at most 25% a level | lane 2.0%, top 1.9% | own check |
| lane outline | square | 141.48 x 141.48 um | `lane-base` |
| die | 2:1 | 623.70 x 311.85 um | `top-trunk` |
| channels between lanes | at most 12 um | 10.01 um | own check on `top-trunk` |
| reserved M6 over each lane | one third | 33.4% in six bands | floorplan check (CI) |
| lane cells at synthesis | 27,000 estimated, 81,000 allowed | 72,432 | `lane-base` |
| scan chains | 4 a lane, 2 + 1 in the top | all 19 flushed in the final netlists (22,962 flops on clk, 45 on cfg_clk) | own scan check |
| both modes close at every level | sign-off | not met | |

## What is closed and what is open

RTL freeze: the RTL and SRAM models are frozen as of commit `68e1509`, their last change. Any later change to them needs a reason from a report, a review or a failing test, named in its commit.

Closed: the specification, interface document and design review table, the Murphi models of the bank protocol, the reference model, the RTL of both levels (frozen), the self-checking bench with 100% line and branch coverage, mutation testing at both levels, constraints for `func` and `shift`, scan stitching by location with its shift simulation, both levels' flows from RTL to GDS, the lane's clock tree and views, the top's clock trunk with a tap at each lane and a head for each lane column, the hand-off views, and the own checks listed under Use, each seen to fail on its bad input.

Open:
- the lane misses setup at SS by 15.9 ps on the threshold unit's bias-select path, and its router left three markers at SRAM output pins; `make lane-eco`, the scripted repair on a copy of the routed lane, brought setup to -11.7 ps (11 endpoints) and left the same three markers, but it has not been signed off or taken into the top ([runs/lane-route.rst](runs/lane-route.rst));
- the lane's final utilization is 56.6% against the 54% that it was sized for, because the lane has no clock gates (design review T2), and the lane and die outlines were not grown to match;
- the top misses setup at SS by 259 ps on the result bus from `u_lane3` to the merge unit, whose select logic was placed along the way with weak placement buffers, and hold at FF by 43 ps on the fill unit's write data into the bank 3 SRAM; 375 pins are over the slew limit; all of these wait for repair on the routed top, since repair after global routing took over three minutes for each thousand nets ([runs/top-trunk.rst](runs/top-trunk.rst));
- the trunk reaches the lane clock pins at 351 to 372 ps at SS against the 340 ps that the plan gives the top, because the spine from the west port to the farthest tap is 550 um long;
- the top's static drop reads 3.99% VDD and 4.36% VSS at the virus power against 1.6%, and 4.86% and 5.31% at 1.25 times against 2.0%, worst at the lanes' centres, where the solver joins each lane's current to the grid, with the west column the next hot spot; no IR fix has been made yet ([runs/top-ir-probe.rst](runs/top-ir-probe.rst), maps [VDD](doc/images/ntd_top_ir_VDD.png) and [VSS](doc/images/ntd_top_ir_VSS.png), and the lane's [VDD](doc/images/ntd_lane_ir_VDD.png) and [VSS](doc/images/ntd_lane_ir_VSS.png));
- the growth of the lane (T1), the removal of clock gates (T2) and the clock trunk have not had a review of their own;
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
| `make lane-final`, `make top-final`, `make lane-eco` | the flows into `build/ntd_lane/base/` and `build/ntd_top/`, and the ECO on a copy of the lane in `build/ntd_lane/eco/` |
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
