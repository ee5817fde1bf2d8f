# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_top routed](doc/images/ntd_top_routed.png)

The top after its ECO stage (run `top-r4c-eco`): the four lanes along the south edge with their reserved M6 bands, the bank SRAMs in pairs above them, and the bus strip between. The signed-off lane is in [doc/images/ntd_lane_routed.png](doc/images/ntd_lane_routed.png).

**Status: the lane is signed off, the top is not, so the design is not signed off.** The lane's ECO stage was run again on its routed layout with a 40 ps minimum delay on the inputs that come from the top's registers, a 500 ps budget on the job bus, one far clock pin moved to a nearer leaf and hold repaired at TT as well (run `lane-input-eco`), and its sign-off run `lane-input-eco-signoff-2` reads SIGNOFF PASS. The top's ECO stage then ran on the routed `top-r4c` with that lane's views (run `top-r4c-eco`): it repaired the fill bus and the hold miss at `scan_in[17]`, moved 17 far clock pins and delayed 61 early clock nets, and routed with no marker. Its sign-off run `top-r4c-eco-signoff-2`, with the pending rows renewed and the figures recorded, reads SIGNOFF OPEN, open on slack (setup at SS -28.3 ps on one result-bus hop, hold -31.5 ps on one scan path), electrical (36 pins over the slew limit on the result-bus hops) and clocks (5 clock pins at up to 62.2 ps at TT), each listed in signoff/pending with its cause. Two differences between those runs and the committed flow: the lane's ECO repaired against a job budget of 600 ps, and the 500 ps of `3f29938` was applied at its sign-off only; and it ran an earlier revision of `flow/common/eco.tcl`, whose far-pin move looked only at `clknet_leaf_*` nets and which had no clock-window or trunk-tie step (neither acts on the lane). A rebuild with the committed files therefore need not give the same lane database. The own checks on these layouts fail on flat timing and on the top's clock spread. `make signoff` has not been run end to end: the runs were made stage by stage with the same targets, the top's placement and tree on views from the lane's early database, so release 1.0 has not been made. Figures below come from the RTL of commit `128ce86`, the flow of commit `3f29938` and the runs named in [runs/index.rst](runs/index.rst), with their records in [runs/lane-inputs.rst](runs/lane-inputs.rst) and [runs/top-r4c-eco.rst](runs/top-r4c-eco.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency | at most 74 cycles | 73 in the workload, 64 at lower and irregular rates | bench `test=workload`, `test=sparse` |
| every texel against the model | all | all 12 runs pass | bench, all runs |
| coverage of lines and branches | sign-off's bar | 100% lines and branches at both levels | `lane-input-eco-signoff-2`, `top-r4c-eco-signoff` |
| mutants | sign-off's bar | pass at both levels; survivors: the lane array's stage-flag reset (top) and `u_fetch.first_beat` as the condition of the slot and tag load (lane), both listed in the records | `lane-input-eco-signoff-2`, `top-r4c-eco-signoff` |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS | `lane-input-eco-signoff-2` |
| lane setup, func | 0 | SS +1.8 ps, TT +54.4 ps, FF +79.6 ps (SS -14.7 ps in `lane-fill-eco-signoff`) | `lane-input-eco-signoff-2` |
| lane setup, shift | 0 | SS +5,368 ps | `lane-input-eco-signoff-2` |
| lane hold, func and shift | 0 | SS +37.7 ps, TT +23.3 ps, FF +12.0 ps | `lane-input-eco-signoff-2` |
| lane slew and capacitance | 320 ps, the cells' limits | met | `lane-input-eco-signoff-2` |
| lane clock slew | 60 ps (sign-off's) | 26.2 ps at TT (60.108 ps in `lane-fill-eco-signoff`) | `lane-input-eco-signoff-2` |
| lane routing, DRC and LVS | no marker, clean | 0 markers, clean | `lane-input-eco-signoff-2` |
| lane utilization, final layout | 54% (52 to 56 in the own check) | 54.6% | own check on `lane-input-eco` |
| lane static IR drop at the virus power | 0.8% | 0.34% VDD, 0.42% VSS | `lane-input-eco-signoff-2` |
| lane static IR drop at 1.25 times the virus power | 1.0% | 0.35% VDD, 0.48% VSS | own check on `lane-input-eco` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN on slack, electrical and clocks | `top-r4c-eco-signoff-2` |
| top setup, func | 0 | SS -28.3 ps (13 of 10,494 endpoints, TNS -0.18 ns) on `u_lane3`'s result hop to `u_merge`, TT +108.2 ps, FF +163.5 ps; SS -76.1 ps on the fill bus in `top-r4c-signoff` | `top-r4c-eco-signoff` |
| top output ports, func | 0 | met, SS +86.9 ps | `top-r4c-eco-signoff` |
| top setup, shift | 0 | SS +4,166 ps | `top-r4c-eco-signoff` |
| top hold, func and shift | 0 | SS -30.4 ps, TT -31.5 ps, FF -29.6 ps, one scan path from `g_bank[4]` to `g_bank[6]` (`scan_in[17]` at -30.3 ps in `top-r4c-signoff`) | `top-r4c-eco-signoff` |
| top slew and capacitance | 320 ps, the cells' limits | 36 pins over at SS (worst 692 ps), 32 at TT and FF; capacitance met; 24 pins in `top-r4c-signoff` | `top-r4c-eco-signoff` |
| top clock slew | 60 ps (sign-off's) | 62.2 ps at TT on 5 of 2,813 clock pins (66.5 ps on 17 in `top-r4c-signoff`) | `top-r4c-eco-signoff` |
| top port registers from the mean arrival | 47 ps | met | `top-r4c-eco-signoff` |
| top routing and LVS | no marker, clean | 0 markers, clean | `top-r4c-eco-signoff` |
| top DRC | no class beyond a stock block's | see the record | `top-r4c-eco-signoff` |
| top static IR drop at the virus power | 1.6% | 0.89% VDD, 0.86% VSS; 3.99% and 4.36% before the grid fix | `top-r4c-eco-signoff`; before: `top-trunk-signoff` |
| top static IR drop at 1.25 times the virus power | 2.0% | 1.09% VDD, 1.06% VSS, in the bus strip above `u_lane1` | own check on `top-r4c-eco` |
| flat timing across both levels | 0 | func setup SS -41.7 ps (TNS -238.2 ps) into `u_lane3`'s fill register, TT and FF met; shift setup met at every corner; hold SS -30.6 ps, TT -31.6 ps, FF -29.7 ps on the bank scan path of the top's hold (func setup SS -93.8 ps on `top-r4c`) | own check on `top-r4c-eco` |
| clock insertion, SS | 595 ps | 578.9 ps | own check on `top-r4c-eco` |
| port to lane clock pin, SS | 365 ps (340 ps in the plan) | 324.0 to 342.1 ps | own check on `top-r4c-eco` |
| inside a lane, SS | 230 ps | 223.4 ps alone, 196.7 to 199.9 ps in the top | own check on `lane-input-eco`, `top-r4c-eco` |
| skew inside a lane | 80 ps | 41.6 ps | own check on `top-r4c-eco` |
| skew across levels | 100 ps | 121.2 ps at SS (120.3 ps on `top-r4c`) | own check on `top-r4c-eco` |
| port registers within 40 ps of their level's mean | 40 ps | lanes 23.3 ps; top 23.2 ps in func at SS, and in shift, where every register is a port register, 68.5 ps at SS, 52.1 ps at TT and 45.6 ps at FF | own check on `top-r4c-eco` |
| SLVT share | at most 25% a level | lane 2.5%, top 14.5% | own check on `lane-input-eco`, `top-r4c-eco` |
| lane outline | square, at most 21,000 um2 | 144.72 x 144.72 um, 20,944 um2 | `lane-fill` |
| die | 2:1, at most 203,000 um2 | 636.66 x 318.33 um, 202,668 um2 | `top-r4c` |
| channels between lanes | at most 12 um | 9.94 to 10.08 um | own check on `top-r4c-eco` |
| reserved M6 over each lane | one third | 33.4% in six bands | floorplan check (CI) |
| lane cells at synthesis | 27,000 estimated, 81,000 allowed | 73,328 | `lane-input-eco-signoff-2` |
| both modes close at every level | sign-off | lane met; top not met | |

IR maps at 1.25 times the virus power, from the own checks on `top-r4c-eco` and `lane-input-eco`: the top's [VDD](doc/images/ntd_top_ir_VDD.png) and [VSS](doc/images/ntd_top_ir_VSS.png) and [VDD](doc/images/ntd_top_ir_VDD_before.png) and [VSS](doc/images/ntd_top_ir_VSS_before.png) before the grid fix, and the lane's [VDD](doc/images/ntd_lane_ir_VDD.png) and [VSS](doc/images/ntd_lane_ir_VSS.png).

Power: neither level has clock gates. Every enable is a multiplexer ahead of its flip-flop, so every flip-flop is clocked in every cycle (design review T2). Recovering that power is later work.

## What is closed and what is open

Closed: the specification, interface document, integration notes and design review table (fourth review W1 to W5 entered, W6 from the flow), the Murphi models of the bank protocol, the reference model, the RTL of both levels, the self-checking bench, mutation testing and coverage at both levels, constraints for `func` and `shift`, scan stitching by location with its shift simulation, both levels' flows from RTL to GDS, the lane's sign-off (SIGNOFF PASS in `lane-input-eco-signoff-2`), the lane's outline at 54.6%, the lane's router markers, the top's fill bus, job bus, texel and scan outputs and port registers, the top's capacitance, the top's bump pins drawn on their straps' edges, static drop at both levels, and the own checks listed under Use: scan shift at both levels, four-state, floorplan targets and the drop at 1.25 times the virus power pass on these layouts, and each check was seen to fail on its bad input.

Open (the design is not signed off):
- top setup at SS, -28.3 ps on 13 endpoints, on the hop of `u_lane3`'s result bus from its stage in the channel to the merge unit ([runs/top-r4c-eco.rst](runs/top-r4c-eco.rst));
- top slew: 36 pins, up to 692 ps, on hops of the three result buses, which exceed the 94 global-route tracks of band 1 over `u_lane0` for 222 wires and go round the lane; the ECO's repair and new global route made them no better, and the band plan is the place to fix them;
- top hold, about -30 ps at every corner, on one scan path from `g_bank[4]` to `g_bank[6]` whose capture clock the ECO delayed by three buffers; repaired on the placement estimate, missed on the routed net;
- top clock slew at TT: 5 pins at up to 62.2 ps against sign-off's 60 ps, left on the far leaf of `g_bank[7]` after the ECO moved the other 12;
- the top's clock spread: skew across levels 121.2 ps against 100 ps, because the ECO's setup repair cloned a tree buffer and hung `g_result[2]`'s stage on the clone at 457.7 ps after the delay buffers were placed, and the top's registers up to 68.5 ps from their mean in shift against 40 ps;
- flat timing: the fill bus to `u_lane3` at -41.7 ps at SS, which sign-off through the lane's view reads as met, because the lane's flow padded the fill inputs for hold; the lane's ECO with those buffers taken off (`ECO_INPUT_HOLD_PORTS`, run `lane-fill-pads-eco`) was stopped in detailed routing for memory and is the next step; and the top's hold miss above;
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
| `make lane-eco`, `make top-eco` | the ECO stage on a copy of the routed lane in `build/ntd_lane/eco/` and of the routed top in `build/ntd_top_eco/`, each level's final database; `make lane-eco-finish` repeats the lane's steps after its ECO route |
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
