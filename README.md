# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_top routed](doc/images/ntd_top_routed.png)

The top after its second ECO stage (run `top-eco2-6`): the four lanes along the south edge with their reserved M6 bands, the bank SRAMs in pairs above them, and the bus strip between. The signed-off lane is in [doc/images/ntd_lane_routed.png](doc/images/ntd_lane_routed.png).

**Status: the lane is signed off, the top is not, so the design is not signed off.** The lane's sign-off run `lane-fill-pads-signoff-2` reads SIGNOFF PASS. The top now has a second ECO stage (`make top-eco2`, run `top-eco2-6`) on the first one's routed result, whose new global route had moved the clock trunk: it delays early clock nets of every kind into the window across levels, moves launch registers of failing setup paths to earlier clock nets nearby, delays their capture clocks within the port-register limit, and repairs setup and hold again on its new global route. Setup at SS went from -29.6 ps to -8.0 ps, hold at FF from -3.4 ps to -0.7 ps and the slew misses from 2 pins to 1, but the window's buffer on the 33 registers of `g_result[2]`'s stage gave 13 clock pins 65.2 ps of slew at TT against 60 ps. The sign-off run `top-eco2-6-signoff` read SIGNOFF FAIL on clocks, because that row was added to signoff/pending after the run had started; with the row, `top-eco2-6-clocks` reads the group as open, so the top stands open on slack, electrical and clocks, each listed with its cause, and the other 26 groups pass. The own checks fail on flat timing and on the clock spread (106.4 ps across levels at SS). `make signoff` has not been run end to end and release 1.0 has not been made: the top's stages were run one by one, its first ECO on the placement, tree and route of `top-r4c`, which the flow made before its global route took the settings of `flow/ntd_top/fastroute.tcl`, so a rebuild with the committed files need not give the same databases. Figures below come from the RTL of commit `128ce86` and the runs named in [runs/index.rst](runs/index.rst), whose records are [runs/lane-fill-pads.rst](runs/lane-fill-pads.rst) for the lane and [runs/top-eco2.rst](runs/top-eco2.rst) for the top; the flow and constraints that made the top's second ECO are those of commit `ea1f842`, and its net renaming and last steps those of commit `ba47f24`; later commits changed only the third ECO stage, which has not given a routed database.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency | at most 74 cycles | 73 in the workload, 64 at lower and irregular rates | bench `test=workload`, `test=sparse` |
| every texel against the model | all | all runs pass | bench, all runs |
| coverage of lines and branches | sign-off's bar | 100% lines and branches at both levels | `lane-fill-pads-signoff-2`, `top-eco2-6-signoff` |
| mutants | sign-off's bar | pass at both levels (top 29 of 30 caught, 1 set aside); survivors: the lane array's stage-flag reset (top) and `u_fetch.first_beat` as the condition of the slot and tag load (lane), both listed in the records | `lane-fill-pads-signoff-2`, `top-eco2-6-signoff` |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS | `lane-fill-pads-signoff-2` |
| lane setup, func | 0 | SS +9.3 ps (+9.9 ps on register paths), TT +55.5 ps, FF +79.6 ps | `lane-fill-pads-signoff-2` |
| lane setup, shift | 0 | SS +5,352 ps | `lane-fill-pads-signoff-2` |
| lane hold, func and shift | 0 | SS +36.9 ps, TT +23.7 ps, FF +11.3 ps | `lane-fill-pads-signoff-2` |
| lane slew and capacitance | 320 ps, the cells' limits | met | `lane-fill-pads-signoff-2` |
| lane clock slew | 60 ps (sign-off's) | 26.0 ps at TT | `lane-fill-pads-signoff-2` |
| lane routing, DRC and LVS | no marker, clean | 0 markers, clean | `lane-fill-pads-signoff-2` |
| lane utilization, final layout | 54% (52 to 56 in the own check) | 54.2% | own check on `lane-fill-pads-eco-3` |
| lane static IR drop at the virus power | 0.8% | 0.31% VDD, 0.42% VSS | `lane-fill-pads-signoff-2` |
| lane static IR drop at 1.25 times the virus power | 1.0% | 0.35% VDD, 0.48% VSS | own check on `lane-fill-pads-eco-3` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on clocks, whose pending row came after the run's start; open on slack, electrical and, with the row, clocks | `top-eco2-6-signoff`, `top-eco2-6-clocks` |
| top setup, func | 0 | SS -8.0 ps (2 of 10,494 endpoints, TNS -9.1 ps) on `u_lane3`'s result stage to `u_merge`, TT +148.2 ps, FF +192.9 ps; SS -29.6 ps in `top-band-eco-2-signoff-2` | `top-eco2-6-signoff` |
| top output ports, func | 0 | met, SS +107.8 ps | `top-eco2-6-signoff` |
| top setup, shift | 0 | SS +4,328 ps | `top-eco2-6-signoff` |
| top hold, func and shift | 0 | SS +42.6 ps, TT +14.1 ps, FF -0.7 ps on one endpoint, `u_lane1/result_data[47]` to its stage (-3.4 ps in `top-band-eco-2-signoff-2`) | `top-eco2-6-signoff` |
| top slew and capacitance | 320 ps, the cells' limits | 1 pin over at SS and TT, 330.3 ps at SS (2 pins, worst 409 ps, in `top-band-eco-2-signoff-2`); capacitance met | `top-eco2-6-signoff` |
| top clock slew | 60 ps (sign-off's) | 65.2 ps at TT on 13 pins, on the window's buffer of `g_result[2]`'s stage (57.2 ps in `top-band-eco-2-signoff-2`) | `top-eco2-6-signoff` |
| top port registers from the mean arrival | 47 ps | 39.5 ps at SS | `top-eco2-6-signoff` |
| top routing and LVS | no marker, clean | 0 markers, clean | `top-eco2-6-signoff` |
| top DRC | no class beyond a stock block's | passed | `top-eco2-6-signoff` |
| top static IR drop at the virus power | 1.6% | 0.90% VDD, 0.89% VSS; 3.99% and 4.36% before the grid fix | `top-eco2-6-signoff`; before: `top-trunk-signoff` |
| top static IR drop at 1.25 times the virus power | 2.0% | 1.11% VDD, 1.09% VSS, in the bus strip above `u_lane1` | own check on `top-eco2-6` |
| flat timing across both levels | 0 | func setup SS -8.5 ps (TNS -10.1 ps) on the result path of the top's setup, TT and FF met; shift setup met; hold FF -6.5 ps (TNS -13.0 ps) in both modes on a path not yet traced, SS and TT met | own check on `top-eco2-6` |
| clock insertion, SS | 595 ps | 554.6 ps | own check on `top-eco2-6` |
| port to lane clock pin, SS | 365 ps (340 ps in the plan) | 292.0 to 302.2 ps | own check on `top-eco2-6` |
| inside a lane, SS | 230 ps | 221.3 ps alone, 194.9 to 197.0 ps in the top | own check on `lane-fill-pads-eco-3`, `top-eco2-6` |
| skew inside a lane | 80 ps | 39.8 ps | own check on `top-eco2-6` |
| skew across levels | 100 ps | 106.4 ps at SS, 91.5 ps at TT, 81.7 ps at FF (115.5 ps at SS on `top-band-eco-2`) | own check on `top-eco2-6` |
| port registers from their level's mean | 40 ps in func, 493 ps in shift | lanes 21.4 ps; top 42.9 ps in func at SS (the merge unit's texel registers), 74.0 ps in shift | own check on `top-eco2-6` |
| SLVT share | at most 25% a level | lane 2.5%, top 11.4% | own check on `lane-fill-pads-eco-3`, `top-eco2-6` |
| lane outline | square, at most 21,000 um2 | 144.72 x 144.72 um, 20,944 um2 | `lane-fill` |
| die | 2:1, at most 203,000 um2 | 636.66 x 318.33 um, 202,668 um2 | `top-r4c` |
| channels between lanes | at most 12 um | 9.94 to 10.08 um | own check on `top-eco2-6` |
| reserved M6 over each lane | one third | 33.4% in six bands | floorplan check (CI) |
| lane cells at synthesis | 27,000 estimated, 81,000 allowed | 73,328 | `lane-fill-pads-signoff-2` |
| both modes close at every level | sign-off | lane met; top not met | |

IR maps at 1.25 times the virus power, from the own checks on `top-eco2-6` and `lane-fill-pads-eco-3`: the top's [VDD](doc/images/ntd_top_ir_VDD.png) and [VSS](doc/images/ntd_top_ir_VSS.png) and [VDD](doc/images/ntd_top_ir_VDD_before.png) and [VSS](doc/images/ntd_top_ir_VSS_before.png) before the grid fix, and the lane's [VDD](doc/images/ntd_lane_ir_VDD.png) and [VSS](doc/images/ntd_lane_ir_VSS.png).

Power: neither level has clock gates. Every enable is a multiplexer ahead of its flip-flop, so every flip-flop is clocked in every cycle (design review T2). Recovering that power is later work.

## What is closed and what is open

Closed: the specification, interface document, integration notes and design review table, the Murphi models of the bank protocol, the reference model, the RTL of both levels, the self-checking bench, mutation testing and coverage at both levels, constraints for `func` and `shift`, scan stitching by location with its shift simulation, both levels' flows from RTL to GDS, the lane's sign-off (SIGNOFF PASS in `lane-fill-pads-signoff-2`), the lane's outline, the lane's router markers, the top's fill bus, job bus, texel and scan outputs and port registers, the top's capacitance, the top's bump pins, static drop at both levels, and the own checks that pass on these layouts: scan shift at both levels, four-state, floorplan targets and the drop at 1.25 times the virus power; each own check was seen to fail on its bad input.

Open (the design is not signed off):
- top setup at SS, -8.0 ps on 2 endpoints: `u_lane3`'s result stage to the merge unit's texel registers. The second ECO's skew step delayed the capture leaves whose paths were under 15 ps before its new global route; `clknet_leaf_39_clktrunk_headwest_clk`, then above that, lost about 25 ps on the new routes, and the step cannot run on the global route, where `insert_buffer` stops with EST-0104 ([runs/top-eco2.rst](runs/top-eco2.rst));
- top clock slew at TT, 65.2 ps on 13 pins against 60 ps: the window's one `BUFx6f_ASAP7_75t_R` for the 33 registers of `g_result[2]`'s stage, whose routed net is too long for it. A third ECO stage (`make top-eco3`: stronger window buffers, skew target 40 ps, incremental route) read +21.8 ps of setup and +15.1 ps of hold before routing, but its incremental detailed route counted 322,877 markers a tenth of the way through and was stopped; `make top-eco3` now routes from a new global route and has not been run so;
- top hold at FF, -0.7 ps on `u_lane1/result_data[47]` into its stage, and one slew pin at 330 ps, both met by the repair on the global routes and moved by routing;
- the top's clock spread in the own check: skew across levels 106.4 ps at SS against 100 ps, and the merge unit's texel registers 42.9 ps from the top's mean in func against 40 ps;
- flat timing: the setup path above at -8.5 ps, and hold at FF -6.5 ps on a path that has not been traced;
- the repair after the top's flow built its tree cloned the trunk's `clktrunk_head1` although the trunk was dont_touch; the clone stays, and the window now delays its registers;
- two mutants survive, each argued in its record and listed: the lane array's stage-flag reset, which only a core reset shorter than the specified 16 cycles would show, and `u_fetch.first_beat` as the condition of the slot and tag load, which the dispatcher's holding of `job_data` between a lane's beats makes equivalent at the top's ports;
- `make signoff` has not been run end to end, so release 1.0 has not been made; `make handoff` wrote GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, an SDC for each mode and the drop summary of both levels from the layouts above, the top's from a layout that is not signed off;
- the locked limits give the scan ports no budget in `func`, so the top's configuration holds them to 380 ps there.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, Debian's `rumur`. `scripts/install.sh` checks them.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs, then `make ci` |
| `make ci` | `signoff --only lock,design,bench,mutants,coverage` at both levels beside the lane flow through detailed placement, the floorplan and chain check on the placed lane and on a bad input, `signoff --early` on the placed lane and on the top's netlist |
| `make signoff` | both levels from the sources to GDS with their ECO stages, `signoff run` at each, then every own check and its bad input |
| `make handoff` | GDS, LEF, Liberty for three corners, netlist, SPEF for each extraction corner, SDC for each mode and the IR summary of both levels in `build/handoff/` |
| `make lane-final`, `make top-final`, `make top-grt` | the flows into `build/ntd_lane/base/` and `build/ntd_top/`, and the top through global routing alone |
| `make lane-eco`, `make top-eco`, `make top-eco2` | the ECO stage on a copy of the routed lane in `build/ntd_lane/eco/`, the lane's final database, and the top's two ECO stages, on a copy of the routed top in `build/ntd_top_eco/` and on a copy of that in `build/ntd_top_eco2/`, the top's final database; `make lane-eco-finish` and `make top-eco-finish` repeat the steps after an ECO's route |
| `make lane-abstract`, `make top-views`, `make pictures`, `make pictures-routed` | views written one corner a session, placed and routed layout pictures |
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
