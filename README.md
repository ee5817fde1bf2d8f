# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_top routed](doc/images/ntd_top_routed.png)

The top after its ECO stage (run `top-band-eco-2`): the four lanes along the south edge with their reserved M6 bands, the bank SRAMs in pairs above them, and the bus strip between. The signed-off lane is in [doc/images/ntd_lane_routed.png](doc/images/ntd_lane_routed.png).

**Status: the lane is signed off, the top is not, so the design is not signed off.** The lane's ECO stage now takes the 818 hold buffers of its flow off the fill inputs before its repair, and its sign-off run `lane-fill-pads-signoff-2` reads SIGNOFF PASS. The top's ECO stage ran on the routed `top-r4c` with that lane's views, a global route that keeps every M6 and M7 track and holds the clock trunk at double spacing, the clock network kept from the repair and a second hold repair on the new global route (run `top-band-eco-2`). Its first sign-off run `top-band-eco-2-signoff` read SIGNOFF FAIL on slack alone, because the pending rows, written from the flow's final report, had no row for a hold miss of 3.4 ps at FF. With that row, the second run on the same database, `top-band-eco-2-signoff-2`, reads SIGNOFF OPEN: open on slack (setup at SS -29.6 ps on `u_lane3`'s result path, and that hold miss) and electrical (2 pins over the slew limit), each listed in signoff/pending with its cause, and the other 27 groups pass. The own checks on these layouts fail on flat timing and on the top's clock spread. `make signoff` has not been run end to end: the runs were made stage by stage, the top's ECO on the placement, tree and route of `top-r4c`, which the flow made before its global route took the settings of `flow/ntd_top/fastroute.tcl`, so a rebuild with the committed files need not give the same databases, and release 1.0 has not been made. Figures below come from the RTL of commit `128ce86` and the runs named in [runs/index.rst](runs/index.rst), whose records are [runs/lane-fill-pads.rst](runs/lane-fill-pads.rst) and [runs/top-bands.rst](runs/top-bands.rst); the flow and constraints that made them are those of commit `aeae4c8`, except where the records say otherwise.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency | at most 74 cycles | 73 in the workload, 64 at lower and irregular rates | bench `test=workload`, `test=sparse` |
| every texel against the model | all | all runs pass | bench, all runs |
| coverage of lines and branches | sign-off's bar | 100% lines and branches at both levels | `lane-fill-pads-signoff-2`, `top-band-eco-2-signoff` |
| mutants | sign-off's bar | pass at both levels (top 29 of 30 caught, 1 set aside); survivors: the lane array's stage-flag reset (top) and `u_fetch.first_beat` as the condition of the slot and tag load (lane), both listed in the records | `lane-fill-pads-signoff-2`, `top-band-eco-2-signoff` |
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
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN on slack and electrical | `top-band-eco-2-signoff-2` |
| top setup, func | 0 | SS -29.6 ps (7 of 10,494 endpoints, TNS -0.13 ns) on `u_lane3`'s result stage to `u_merge`, TT +121.6 ps, FF +175.3 ps; SS -28.3 ps in `top-r4c-eco-signoff` | `top-band-eco-2-signoff` |
| top output ports, func | 0 | met, SS +95.8 ps | `top-band-eco-2-signoff` |
| top setup, shift | 0 | SS +4,359 ps | `top-band-eco-2-signoff` |
| top hold, func and shift | 0 | SS +20.1 ps, TT +9.5 ps, FF -3.4 ps on one endpoint, `scan_in[17]` to the first flip-flop of its chain (-31.5 ps at TT on a bank scan path in `top-r4c-eco-signoff`) | `top-band-eco-2-signoff` |
| top slew and capacitance | 320 ps, the cells' limits | 2 pins over at every corner, worst 409 ps at SS (36 pins, worst 692 ps, in `top-r4c-eco-signoff`); capacitance met | `top-band-eco-2-signoff` |
| top clock slew | 60 ps (sign-off's) | 57.2 ps at TT (62.2 ps on 5 pins in `top-r4c-eco-signoff`) | `top-band-eco-2-signoff` |
| top port registers from the mean arrival | 47 ps | 15.3 ps at SS | `top-band-eco-2-signoff` |
| top routing and LVS | no marker, clean | 0 markers, clean | `top-band-eco-2-signoff` |
| top DRC | no class beyond a stock block's | passed | `top-band-eco-2-signoff` |
| top static IR drop at the virus power | 1.6% | 0.90% VDD, 0.88% VSS; 3.99% and 4.36% before the grid fix | `top-band-eco-2-signoff`; before: `top-trunk-signoff` |
| top static IR drop at 1.25 times the virus power | 2.0% | 1.11% VDD, 1.09% VSS, in the bus strip above `u_lane1` | own check on `top-band-eco-2` |
| flat timing across both levels | 0 | func setup SS -30.1 ps (TNS -131.3 ps) on the result path of the top's setup, TT and FF met; shift setup met; hold FF -6.0 ps at `scan_in[17]` and -1.8 to -0.4 ps on four bits from `u_lane1`'s result pins into its stage, SS and TT met | own check on `top-band-eco-2` |
| clock insertion, SS | 595 ps | 538.1 ps (578.9 ps on `top-r4c-eco`) | own check on `top-band-eco-2` |
| port to lane clock pin, SS | 365 ps (340 ps in the plan) | 293.0 to 304.2 ps | own check on `top-band-eco-2` |
| inside a lane, SS | 230 ps | 221.3 ps alone, 195.0 to 197.3 ps in the top | own check on `lane-fill-pads-eco-3`, `top-band-eco-2` |
| skew inside a lane | 80 ps | 39.9 ps | own check on `top-band-eco-2` |
| skew across levels | 100 ps | 115.5 ps at SS, 90.9 ps at TT, 81.5 ps at FF (121.2 ps at SS on `top-r4c-eco`) | own check on `top-band-eco-2` |
| port registers within 40 ps of their level's mean | 40 ps | lanes 21.4 ps; top 17.2 ps in func at SS, and in shift, where every register of the top is a port register, 63.3 ps at SS, 51.2 ps at TT and 46.7 ps at FF | own check on `top-band-eco-2` |
| SLVT share | at most 25% a level | lane 2.5%, top 11.5% | own check on `lane-fill-pads-eco-3`, `top-band-eco-2` |
| lane outline | square, at most 21,000 um2 | 144.72 x 144.72 um, 20,944 um2 | `lane-fill` |
| die | 2:1, at most 203,000 um2 | 636.66 x 318.33 um, 202,668 um2 | `top-r4c` |
| channels between lanes | at most 12 um | 9.94 to 10.08 um | own check on `top-band-eco-2` |
| reserved M6 over each lane | one third | 33.4% in six bands | floorplan check (CI) |
| lane cells at synthesis | 27,000 estimated, 81,000 allowed | 73,328 | `lane-fill-pads-signoff-2` |
| both modes close at every level | sign-off | lane met; top not met | |

IR maps at 1.25 times the virus power, from the own checks on `top-band-eco-2` and `lane-fill-pads-eco-3`: the top's [VDD](doc/images/ntd_top_ir_VDD.png) and [VSS](doc/images/ntd_top_ir_VSS.png) and [VDD](doc/images/ntd_top_ir_VDD_before.png) and [VSS](doc/images/ntd_top_ir_VSS_before.png) before the grid fix, and the lane's [VDD](doc/images/ntd_lane_ir_VDD.png) and [VSS](doc/images/ntd_lane_ir_VSS.png).

Power: neither level has clock gates. Every enable is a multiplexer ahead of its flip-flop, so every flip-flop is clocked in every cycle (design review T2). Recovering that power is later work.

## What is closed and what is open

Closed: the specification, interface document, integration notes and design review table, the Murphi models of the bank protocol, the reference model, the RTL of both levels, the self-checking bench, mutation testing and coverage at both levels, constraints for `func` and `shift`, scan stitching by location with its shift simulation, both levels' flows from RTL to GDS, the lane's sign-off (SIGNOFF PASS in `lane-fill-pads-signoff-2`), the lane's outline, the lane's router markers, the top's fill bus, job bus, texel and scan outputs and port registers, the top's clock slew and capacitance, the top's bump pins, static drop at both levels, and the own checks that pass on these layouts: scan shift at both levels, four-state, floorplan targets and the drop at 1.25 times the virus power; each own check was seen to fail on its bad input.

Open (the design is not signed off):
- top setup at SS, -29.6 ps on 7 endpoints: `u_lane3`'s result stage in the channel west of `u_lane3` is clocked at about 531 ps behind two long-wire buffers of its leaf, the merge unit's registers in the west column at about 421 ps, and the data crosses the bus strip through the merge unit's select cells, which the placer spread along it ([runs/top-bands.rst](runs/top-bands.rst)); the fix lies in the tree and the placement of the merge unit, not in the ECO;
- top hold at FF, -3.4 ps on `scan_in[17]` to the first flip-flop of chain 17, which the ECO's second hold repair met on the global routes;
- top slew: 2 pins, 409 ps and 333 ps at SS, on repeater hops that the new global route still sent through the bus strip on the lower layers;
- the top's clock spread in the own check: skew across levels 115.5 ps at SS against 100 ps, with the top's registers from 422.7 to 538.1 ps, and in shift, where every register of the top is a port register, up to 63.3 ps from their mean against 40 ps;
- flat timing: the top's setup path above, the `scan_in[17]` hold path at -6.0 ps at FF, and four result bits of `u_lane1` into its stage at up to -1.8 ps of hold at FF, which sign-off through the lane's view reads as met;
- the repair after the top's flow built its tree cloned the trunk's `clktrunk_head1` although the trunk was dont_touch, and the ECO's clock window looks only at leaf nets, so `g_result[2]`'s stage stays on the clone;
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
