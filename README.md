# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_top routed](doc/images/ntd_top_routed.png)

The top as routed in run `top-r4c`: the four lanes along the south edge with their reserved M6 bands, the bank SRAMs in pairs above them, and the bus strip between. The routed lane is in [doc/images/ntd_lane_routed.png](doc/images/ntd_lane_routed.png).

**Status: not signed off.** The lane was rebuilt from synthesis with its ECO stage (runs `lane-fill`, `lane-fill-eco`) and its sign-off run `lane-fill-eco-signoff` read SIGNOFF FAIL, on one clock pin 0.1 ps over sign-off's 60 ps clock slew at TT, with setup at SS open at -14.7 ps. With that pin listed in signoff/pending, the run again reads SIGNOFF OPEN, open on slack and clocks alone (run `lane-fill-eco-signoff-2`). The top was rebuilt from synthesis to a routed layout without a marker (run `top-r4c`); its ECO stage stopped at its global route with 32 overflows (run `top-r4-eco`), so the top's final database is `top-r4c` as routed, and its sign-off run `top-r4c-signoff` reads SIGNOFF FAIL: on the trunk buffers' supply pins, which the flow left unconnected and which also stopped the drop analysis, on two pending rows that no longer had anything to cover, on levels (the lane) and on the recorded figures, with slack and electrical open. With the trunk tied and the rows renewed, the whole run again (`top-r4c-signoff-2`, recorded in `runs/signoff.csv`) reads SIGNOFF FAIL on levels alone, with slack, clocks and electrical open: the lane's own report was being rewritten when that run started. Run alone after the lane's run `lane-fill-eco-signoff-2`, levels reads OPEN (`top-r4c-levels`), so every group of the top passes or is open on a listed miss. `make signoff` has not been run end to end: the runs were made stage by stage with the same targets, the top's placement and tree on lane views from the lane's early database. Figures below come from the RTL of commit `128ce86`, the flow of commit `7e4074d` (the trunk's supply pins, left unconnected by `7e4074d` and reported by sign-off's grid check, were tied on the routed top by `global_connect`, as the flow now does before marking the trunk) and the runs named in [runs/index.rst](runs/index.rst), with their records in [runs/lane-fill.rst](runs/lane-fill.rst) and [runs/top-r4.rst](runs/top-r4.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency | at most 74 cycles | 73 in the workload, 64 at lower and irregular rates | bench `test=workload`, `test=sparse` |
| every texel against the model | all | all 12 runs pass | bench, all runs |
| coverage of lines and branches | sign-off's bar | 100% lines and branches at both levels | `lane-fill-eco-signoff`, `top-r4c-signoff` |
| mutants | sign-off's bar | pass at both levels | `lane-fill-eco-signoff`, `top-r4c-signoff` |
| lane setup, func | 0 | SS -14.7 ps (9 of 10,980 endpoints, TNS -21.9 ps) from `bank_grant[5]`, TT +54.4 ps, FF +78.6 ps; -18.5 ps from `wfill_valid` before the fill register change | `lane-fill-eco-signoff`; before: `lane-grown-eco-signoff` |
| lane setup, shift | 0 | SS +5,357 ps | `lane-fill-eco-signoff` |
| lane hold, func and shift | 0 | SS +37.9 ps, TT +23.6 ps, FF +11.6 ps | `lane-fill-eco-signoff` |
| lane slew and capacitance | 320 ps, the cells' limits | met | `lane-fill-eco-signoff` |
| lane clock slew | 60 ps (sign-off's) | 60.108 ps at TT on one of 5,226 clock pins | `lane-fill-eco-signoff` |
| lane routing, DRC and LVS | no marker, clean | 0 markers, clean | `lane-fill-eco-signoff` |
| lane utilization, final layout | 54% (52 to 56 in the own check) | 54.6% | own check on `lane-fill-eco` |
| lane static IR drop at the virus power | 0.8% | 0.42% on the worse rail | `lane-fill-eco-signoff` |
| lane static IR drop at 1.25 times the virus power | 1.0% | 0.36% VDD, 0.48% VSS | own check on `lane-fill-eco` |
| top setup, func | 0 | SS -76.1 ps (133 of 10,494 endpoints, TNS -2.48 ns) on the fill bus to `u_lane3`, TT +115.7 ps, FF +182.4 ps; SS -151.4 ps on the job bus in `top-r3-eco-signoff` | `top-r4c-signoff` |
| top output ports, func | 0 | met, SS +79.8 ps (`scan_out[16]` -41.2 ps in `top-r3-eco-signoff`) | `top-r4c-signoff` |
| top setup, shift | 0 | SS +4,379 ps | `top-r4c-signoff` |
| top hold, func and shift | 0 | SS -23.1 ps, TT -25.7 ps, FF -30.3 ps, all at `scan_in[17]` to the first flop of chain 17 | `top-r4c-signoff` |
| top slew and capacitance | 320 ps, the cells' limits | 24 pins over at SS (worst 517 ps), 24 at TT, 21 at FF; capacitance met; 76, 69 and 66 pins in `top-r3-eco-signoff` | `top-r4c-signoff` |
| top clock slew | 60 ps (sign-off's) | 66.5 ps at TT on 17 of 2,813 clock pins | `top-r4c-signoff` |
| top port registers from the mean arrival | 47 ps | met (53.9 ps in `top-r3-eco-signoff`) | `top-r4c-signoff` |
| top routing and LVS | no marker, clean | 0 markers, clean | `top-r4c-signoff` |
| top DRC | no class beyond a stock block's | clean; 30 markers of M9.L.1 at the bump pins in `top-r3-drc` | `top-r4c-signoff`, `top-r4c-signoff-2` |
| top static IR drop at the virus power | 1.6% | 0.76% VDD, 0.73% VSS; 3.99% and 4.36% before the grid fix | `top-r4c-signoff-2`; before: `top-trunk-signoff` |
| top static IR drop at 1.25 times the virus power | 2.0% | 1.10% VDD, 1.07% VSS, in the bus strip above `u_lane1` | own check on `top-r4c` |
| flat timing across both levels | 0 | func setup SS -93.8 ps (TNS -4.47 ns) into `u_lane3`'s fill register, TT and FF met; shift setup met at every corner; hold SS -17.4 ps, TT -21.0 ps, FF -27.6 ps, led by `scan_in[17]` to the first flop of chain 17 (func setup SS -281.2 ps on `top-r3-eco`) | own check on `top-r4c` |
| clock insertion, SS | 595 ps | 579.0 ps | own check on `top-r4c` |
| port to lane clock pin, SS | 365 ps (340 ps in the plan) | 336.5 to 360.5 ps | own check on `top-r4c` |
| inside a lane, SS | 230 ps | 223.3 ps alone, 196.7 to 199.6 ps in the top | own check on `lane-fill-eco`, `top-r4c` |
| skew inside a lane | 80 ps | 41.7 ps | own check on `top-r4c` |
| skew across levels | 100 ps | 120.3 ps at SS (134.6 ps on `top-r3-eco`) | own check on `top-r4c` |
| port registers within 40 ps of their level's mean | 40 ps | lanes 23.0 ps; top 22.3 ps in func at SS, and in shift, where every register is a port register, 65.7 ps at SS, 52.1 ps at TT and 45.6 ps at FF (58.0 ps and 80.0 ps on `top-r3-eco`) | own check on `top-r4c` |
| SLVT share | at most 25% a level | lane 2.6%, top 11.2% | own check on `lane-fill-eco`, `top-r4c` |
| lane outline | square, at most 21,000 um2 | 144.72 x 144.72 um, 20,944 um2 | `lane-fill` |
| die | 2:1, at most 203,000 um2 | 636.66 x 318.33 um, 202,668 um2 | `top-r4c` |
| channels between lanes | at most 12 um | 9.94 to 10.08 um | own check on `top-r4c` |
| reserved M6 over each lane | one third | 33.4% in six bands | floorplan check (CI) |
| lane cells at synthesis | 27,000 estimated, 81,000 allowed | 73,328 | `lane-fill-eco-signoff` |
| both modes close at every level | sign-off | not met | |

IR maps at 1.25 times the virus power: the top's [VDD](doc/images/ntd_top_ir_VDD.png) and [VSS](doc/images/ntd_top_ir_VSS.png) and [VDD](doc/images/ntd_top_ir_VDD_before.png) and [VSS](doc/images/ntd_top_ir_VSS_before.png) before the grid fix, and the lane's [VDD](doc/images/ntd_lane_ir_VDD.png) and [VSS](doc/images/ntd_lane_ir_VSS.png).

Power: neither level has clock gates. Every enable is a multiplexer ahead of its flip-flop, so every flip-flop is clocked in every cycle (design review T2). Recovering that power is later work.

## What is closed and what is open

Closed: the specification, interface document, integration notes and design review table (fourth review W1 to W5 entered), the Murphi models of the bank protocol, the reference model, the RTL of both levels, the self-checking bench, mutation testing and coverage at both levels, constraints for `func` and `shift`, scan stitching by location with its shift simulation, both levels' flows from RTL to GDS, the lane's outline at 54.6%, the lane's router markers, the lane's fill path, the top's job bus, texel and scan outputs and port registers, the top's capacitance, the top's bump pins drawn on their straps' edges, static drop at both levels, and the own checks listed under Use, each seen to fail on its bad input in earlier runs.

Open:
- lane setup at SS, -14.7 ps, from `bank_grant[5]`: the port budget delivers it 600 ps into the cycle, and the lane's ECO put a hold buffer of 43.6 ps on the input, because the lane's budget gives its inputs a minimum delay of 0 ([runs/lane-fill.rst](runs/lane-fill.rst));
- top setup at SS, -76.1 ps, on the fill bus to `u_lane3`: the same minimum input delay of 0 made the lane's ECO pad the fill inputs once the fill register lost its enables, so the final lane's view asks 68 ps of setup at `wfill_data` against -81 ps before; a minimum input delay that matches the top's buses is the fix at the cause, and needs the lane rebuilt ([runs/top-r4.rst](runs/top-r4.rst));
- top hold, -23.1 to -30.3 ps, from `scan_in[17]` to the first flop of chain 17, which now stands beside its port;
- the top's ECO stage stopped at its global route with 32 overflows on M5 to M7, so none of the top's misses was repaired on extracted parasitics;
- top slew: 24 pins, on hops of the three result buses, which exceed the 94 global-route tracks of band 1 over `u_lane0` and partly go round the lane on M2 and M4;
- clock slew at TT: one lane clock pin at 60.108 ps and 17 top clock pins up to 66.5 ps against sign-off's 60 ps;
- the top's clock: skew across levels 120.3 ps against 100 ps, the top's registers up to 65.7 ps from their mean in shift against 40 ps, and three lane clock pins at 345.7 to 360.5 ps, within the re-derived 365 ps but over the plan's 340 ps;
- flat timing, as listed in the table;
- `make signoff` has not been run end to end, and the top's ECO of `make signoff` stops as above;
- the hand-off (`make handoff`) has not been written from these layouts;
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
| `make lane-eco`, `make top-eco` | the ECO stage on a copy of the routed lane in `build/ntd_lane/eco/` and of the routed top in `build/ntd_top_eco/`, each level's final database |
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
