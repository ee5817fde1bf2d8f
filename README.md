# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_top routed](doc/images/ntd_top_routed.png)

The top after its ECO stage (run `top-r3-eco`): the four lanes along the south edge with their reserved M6 bands, the bank SRAMs in pairs above them, and the bus strip between. The routed lane is in [doc/images/ntd_lane_routed.png](doc/images/ntd_lane_routed.png).

**Status: not signed off.** Both levels were rebuilt from synthesis to GDS with the changes listed under Open and Closed, each with its ECO stage, and went through a complete `signoff run`. The lane's verdict is SIGNOFF OPEN, with only setup at SS open. The top's run read SIGNOFF FAIL on electrical and clocks, because two pending rows still described the earlier top when it started; with the rows renewed, those groups rerun alone read OPEN (run `top-r3-eco-rows`), and the top stands open on setup at SS, one scan output, slew and one port register's skew, with levels open on the lane. Its DRC ran on its own (run `top-r3-drc`) and fails on 30 markers of M9's minimum feature length at the VSS bump pins. Figures below come from the RTL of commit `b783de2`, the flow of commit `be0140c` (run `top-r3c` placed before the top's legalizer setting of `61a2d00`, which only widens the legalizer's search) and the runs named in [runs/index.rst](runs/index.rst): the lane from `lane-grown`, its ECO `lane-grown-eco` and that ECO's sign-off `lane-grown-eco-signoff`; the top from `top-r3c`, its ECO `top-r3-eco` and that ECO's sign-off `top-r3-eco-signoff`. The RTL changed at three causes named in their commits: the threshold unit's bias select, the lane sequencer's period (design review V1), and a result stage beside each lane.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency | at most 74 cycles | 73 in the workload, 64 at lower and irregular rates (90 before the sequencer change) | bench `test=workload`, `test=sparse` |
| every texel against the model | all | all 12 runs pass | bench, all runs |
| coverage of lines and branches | sign-off's bar | pass at both levels | `lane-grown-eco-signoff`, `top-r3-eco-signoff` |
| mutants | sign-off's bar | pass at both levels | `lane-grown-eco-signoff`, `top-r3-eco-signoff` |
| lane setup, func | 0 | SS -18.5 ps (36 of 10,980 endpoints, TNS -278 ps), TT +38.7 ps, FF +60.3 ps | `lane-grown-eco-signoff` |
| lane outputs, func | 0 | met | `lane-grown-eco-signoff` |
| lane setup, shift | 0 | SS +5,348 ps | `lane-grown-eco-signoff` |
| lane hold, func and shift | 0 | SS +37.4 ps, TT +23.8 ps, FF +11.4 ps | `lane-grown-eco-signoff` |
| lane slew and capacitance | 320 ps, the cells' limits | met | `lane-grown-eco-signoff` |
| lane routing | no marker | 0 markers (3 before the SRAM placement fix) | `lane-grown-eco-signoff` |
| lane DRC and LVS | clean | clean | `lane-grown-eco-signoff` |
| lane utilization, final layout | 54% (52 to 56 in the own check) | 54.7% (56.6% before the outline grew) | own check on `lane-grown-eco` |
| lane static IR drop at the virus power | 0.8% | 0.29% VDD, 0.37% VSS | `lane-grown-eco-signoff` |
| lane static IR drop at 1.25 times the virus power | 1.0% | 0.35% VDD, 0.41% VSS | own check on `lane-grown-eco` |
| top setup, func | 0 | SS -151.4 ps (27 of 9,690 endpoints, TNS -1.14 ns) on the job bus to `u_lane3`, TT +15.4 ps, FF +111.2 ps; SS -246.1 ps in `top-r2-eco-3-signoff` | `top-r3-eco-signoff` |
| top output ports, func | 0 | every texel output met; SS -41.2 ps on `scan_out[16]`; -235.7 ps on texel outputs in `top-r2-eco-3-signoff` | `top-r3-eco-signoff` |
| top setup, shift | 0 | SS +4,254 ps | `top-r3-eco-signoff` |
| top hold, func and shift | 0 | SS +32.8 ps, TT +18.3 ps, FF +2.8 ps | `top-r3-eco-signoff` |
| top slew and capacitance | 320 ps, the cells' limits | 76 pins over at SS (worst 777 ps), 69 at TT, 66 at FF; capacitance met (171 slew pins and one capacitance pin before) | `top-r3-eco-signoff` |
| top port registers from the mean arrival | 47 ps | 53.9 ps at one of 390, the last register of scan chain 17 | `top-r3-eco-signoff` (clocks) |
| top routing | no marker | 0 markers | `top-r3-eco-signoff` |
| top DRC and LVS | clean | LVS clean; DRC 30 markers of M9.L.1 at the VSS bump pins | `top-r3-eco-signoff`, `top-r3-drc` |
| top static IR drop at the virus power | 1.6% | 0.78% VDD, 0.71% VSS; 3.99% and 4.36% before the grid fix | `top-r3-eco-signoff`; before: `top-trunk-signoff` |
| top static IR drop at 1.25 times the virus power | 2.0% | 0.95% VDD, 0.86% VSS, at the result stage of `u_lane3` in its channel; 4.86% and 5.31% before the grid fix | own check on `top-r3-eco`; before: `top-trunk` |
| flat timing across both levels | 0 | func setup SS -281.2 ps (TNS -13.7 ns) into `u_lane3`'s fetch registers from the job bus, hold SS +32.8 ps; func TT -94.4 ps (TNS -126 ps), func FF +25.4 ps; hold met (SS +32.8, TT +15.0, FF +2.8 ps); shift met at SS, TT and FF | own check on `top-r3-eco` |
| clock insertion, SS | 595 ps | 552.5 ps | own check on `top-r3-eco` |
| port to lane clock pin, SS | 340 ps | 305.4 to 330.6 ps at `u_lane0`, `u_lane2` and `u_lane3`, 357.4 ps at `u_lane1` | own check on `top-r3-eco` |
| inside a lane, SS | 230 ps | 215.3 ps alone, 187.7 to 190.0 ps in the top | own check |
| skew inside a lane | 80 ps | 34.8 ps | own check |
| skew across levels | 100 ps | 134.6 ps at SS (58.4 ps on `top-r2-eco-3`) | own check on `top-r3-eco` |
| port registers within 40 ps of their level's mean | 40 ps | lanes at most 18.2 ps; top 58.0 ps in func and 80.0 ps in shift | own check on `top-r3-eco` |
| SLVT share | at most 25% a level | lane 2.8%, top 13.4% | own check on `lane-grown-eco`, `top-r3-eco` |
| lane outline | square, at most 21,000 um2 | 144.72 x 144.72 um, 20,944 um2 | `lane-grown` |
| die | 2:1, at most 203,000 um2 | 636.66 x 318.33 um, 202,668 um2 | `top-r3c` |
| channels between lanes | at most 12 um | 9.94 to 10.08 um | own check on `top-r3-eco` |
| reserved M6 over each lane | one third | 33.4% in six bands | floorplan check (CI) |
| lane cells at synthesis | 27,000 estimated, 81,000 allowed | 73,567 | `lane-grown` |
| both modes close at every level | sign-off | not met | |

IR maps at 1.25 times the virus power: the top's [VDD](doc/images/ntd_top_ir_VDD.png) and [VSS](doc/images/ntd_top_ir_VSS.png) and [VDD](doc/images/ntd_top_ir_VDD_before.png) and [VSS](doc/images/ntd_top_ir_VSS_before.png) before the grid fix, and the lane's [VDD](doc/images/ntd_lane_ir_VDD.png) and [VSS](doc/images/ntd_lane_ir_VSS.png).

Power: neither level has clock gates. Every enable is a multiplexer ahead of its flip-flop, so every flip-flop is clocked in every cycle (design review T2). Recovering that power is later work.

## What is closed and what is open

Closed: the specification, interface document, integration notes and design review table (third review V1 to V3 entered, V1 fixed and covered by bench run `test=sparse`), the Murphi models of the bank protocol, the reference model, the RTL of both levels, the self-checking bench, mutation testing and coverage at both levels, constraints for `func` and `shift`, scan stitching by location with its shift simulation, both levels' flows from RTL to GDS with their ECO stages, the lane's outline at 54.7%, the lane's router markers, the top's result path and texel outputs, the top's capacitance, static drop at both levels, the hand-off (`make handoff` on these layouts: GDS, LEF, Liberty at three corners, netlist, SPEF of each extraction corner and SDC of each mode from the sign-off runs, and the IR summary of each rail), and the own checks listed under Use, each seen to fail on its bad input.

Open:
- lane setup at SS, -18.5 ps, on `wfill_valid` to the 256 fill registers that it enables: the port budget delivers it 600 ps into the cycle, and the top's side of the same bus missed by 101.7 ps before its ECO. A register stage for the fill bus beside each lane, with the slot tracker counting its cycle, is the fix at the cause and is not built ([runs/lane-grown.rst](runs/lane-grown.rst));
- top setup at SS, -151.4 ps, on the job bus from the dispatcher to `u_lane3`, which crosses three lanes in one cycle into the lane's 600 ps input budget; the same remedy as for the result path (a stage beside each lane) applies ([runs/top-r3.rst](runs/top-r3.rst));
- top slew: 76 pins, on one-buffer hops of about 150 um across a lane, where no repeater can sit, between the merge unit and the result stages and on the job bus;
- `scan_out[16]` misses its functional budget by 41.2 ps, and the last register of chain 17 lies 53.9 ps from the top's mean arrival, because the top's core chains end at the far banks;
- the top's clock: skew across levels 134.6 ps and the top's port registers 58.0 ps (func) and 80.0 ps (shift) from their mean, with the result stages in the channels clocked late through the column trees; `u_lane1`'s clock pin at 357.4 ps against 340 ps;
- flat timing, as listed in the table;
- the top's drop rose from 0.61% to 0.78% (VDD) at sign-off; the own check puts the hot spot at the result stage of `u_lane3` in its channel (333.1, 61.0 um), where the stage's cells and its clock branch sit on the channel's grid alone;
- `make signoff` has not been run end to end; the runs above were made stage by stage with the same targets, the top's placement and tree on lane views from the lane's tree stage;
- top DRC: each M9 bump pin lies 1 nm east of the strap under it, which leaves 1 nm slivers at the pad edges (30 markers of M9.L.1 in the sampled windows), because the grown die puts the bump array at x = 43.33 um and the pins are drawn from the bump centre; drawing each pin from its strap's own edges is the fix, and needs the top rebuilt from its floorplan;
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
