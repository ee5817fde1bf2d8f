# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_top routed](doc/images/ntd_top_routed.png)

The top's database of record, after its eighth ECO stage (run `top-eco8-2`): the four lanes along the south edge with their reserved M6 bands, the bank SRAMs in pairs above them, and the bus strip between. The signed-off lane is in [doc/images/ntd_lane_routed.png](doc/images/ntd_lane_routed.png).

**Status: not signed off. Each level's database of record reads SIGNOFF PASS and every own check passes on it, but `make signoff` has not yet passed from a clean checkout, so release 1.0 has not been made.** The lane's sign-off run `lane-fill-pads-signoff-2` and the top's `top-eco8-2-signoff` read SIGNOFF PASS (top setup SS +6.4 ps, hold FF +13.8 ps, no pin over the slew limit, DRC, LVS and routing clean). Those databases were made stage by stage: the top's first ECO ran on the placement, tree and route of `top-r4c`, made before the global route took the settings of `flow/ntd_top/fastroute.tcl`, and its fifth with the lane's earlier views, and the chain of eight top stages would take well over 8 hours in series. `make signoff` therefore now takes the top through three stages after its flow (two ECO stages and the threshold swaps) and can be taken up again after a stop ([runs/rebuild.rst](runs/rebuild.rst)). Its first run, `release-1` (commit `256d175`), failed at the lane's sign-off: the rebuilt lane missed setup at SS by 15.1 ps on the threshold unit's bias and clamp after its ECO. The lane's ECO is now followed by threshold swaps (`make lane-vt`), which on a copy of that lane gave SIGNOFF PASS (`lane-vt-trial-signoff`: setup SS +5.8 ps, hold FF +1.9 ps). The second run, `release-2` (commit `f2e4677`), passed the lane's flow, ECO, threshold swaps, views and sign-off (SIGNOFF PASS, setup SS +5.8 ps, hold FF +1.9 ps; `signoff run --release` on that lane also read SIGNOFF PASS) and the top's flow (setup SS -54.9 ps in its final report), and failed in the top's first rebuild stage: its clock-pin moves emptied one leaf net, and detailed routing stopped on that leaf buffer (DRT-0222). `flow/common/eco.tcl` now removes such a buffer, and the stage with the fix reached the router with no overflow at setup -2.0 ps and hold +4.3 ps. The third run, `release-3` (commit `cef8b64`), started at 15:55 UTC on 2026-12-27 and has passed the lane's flow, ECO, swaps and views (identical to release-2's), the lane's sign-off and `signoff run --release` on the lane (both SIGNOFF PASS, setup SS +5.8 ps, hold FF +1.9 ps), the top's flow and the top's first rebuild stage (0 markers, setup SS -7.9 ps in the flow's report); the second stage, the swaps, the top's sign-off and the own checks are still to run. Its build steps are keyed without records and documents, so that recording the rebuilt top's sign-off figures in `runs/signoff.csv` reruns only the sign-off steps and own checks. Figures below come from the RTL of commit `128ce86` and the runs named in [runs/index.rst](runs/index.rst), whose records are [runs/lane-fill-pads.rst](runs/lane-fill-pads.rst) and [runs/lane-ir.rst](runs/lane-ir.rst) for the lane and [runs/top-eco4.rst](runs/top-eco4.rst) and [runs/top-eco7.rst](runs/top-eco7.rst) for the top; the lane's views and the top's seventh stage come from the flow of commit `c394f22`, its eighth stage from that of commit `c17045e`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency | at most 74 cycles | 73 in the workload, 64 at lower and irregular rates | bench `test=workload`, `test=sparse` |
| every texel against the model | all | all runs pass | bench, all runs |
| coverage of lines and branches | sign-off's bar | 100% lines and branches at both levels | `lane-fill-pads-signoff-2`, `top-eco8-2-signoff` |
| mutants | sign-off's bar | pass at both levels (top 29 of 30 caught, 1 set aside); survivors: the lane array's stage-flag reset (top) and `u_fetch.first_beat` as the condition of the slot and tag load (lane), both listed in the records | `lane-fill-pads-signoff-2`, `top-eco8-2-signoff` |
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
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | `top-eco8-2-signoff` |
| top setup, func | 0 | SS +6.4 ps, TT +139.8 ps, FF +182.8 ps (SS -1.5 ps in `top-eco7-1-quick` before the threshold swaps) | `top-eco8-2-signoff` |
| top output ports, func | 0 | met, SS +127.7 ps | `top-eco8-2-signoff` |
| top setup, shift | 0 | SS +4,264 ps | `top-eco8-2-signoff` |
| top hold, func and shift | 0 | SS +44.4 ps, TT +29.9 ps, FF +13.8 ps | `top-eco8-2-signoff` |
| top slew and capacitance | 320 ps, the cells' and the lane views' limits | met (3 lane pins up to 417.3 ps in `top-eco5-2-signoff`, 1 at 326.1 ps in `top-eco7-1-quick`) | `top-eco8-2-signoff` |
| top clock slew | 60 ps (sign-off's) | 52.9 ps at TT (65.2 ps in `top-eco2-6-signoff`) | `top-eco8-2-signoff` |
| top port registers from the mean arrival | 47 ps | 29.6 ps at SS | `top-eco8-2-signoff` |
| top routing and LVS | no marker, clean | 0 markers, clean | `top-eco8-2-signoff` |
| top DRC | no class beyond a stock block's | passed | `top-eco8-2-signoff` |
| top static IR drop at the virus power | 1.6% | 0.82% VDD, 0.78% VSS; 3.99% and 4.36% before the grid fix | `top-eco8-2-signoff`; before: `top-trunk-signoff` |
| top static IR drop at 1.25 times the virus power | 2.0% | 1.01% VDD, 0.96% VSS, at a repeater of the bus strip above `u_lane1` | own check on `top-eco8-2` |
| flat timing across both levels | 0 | met: func setup SS +5.9 ps (-6.3 ps on `top-eco5-2`), TT +144.5 ps, FF +185.6 ps; shift setup SS +4,300 ps; hold SS +37.7 ps, TT +22.7 ps, FF +8.9 ps | own check on `top-eco8-2` |
| clock insertion, SS | 595 ps | 541.2 ps | own check on `top-eco8-2` |
| port to lane clock pin, SS | 365 ps (340 ps in the plan) | 295.9 to 304.7 ps | own check on `top-eco8-2` |
| inside a lane, SS | 230 ps | 221.3 ps alone, 194.7 to 197.1 ps in the top | own check on `lane-fill-pads-eco-3`, `top-eco8-2` |
| skew inside a lane | 80 ps | 39.9 ps | own check on `top-eco8-2` |
| skew across levels | 100 ps | 90.1 ps at SS, 74.7 ps at TT, 66.6 ps at FF (106.4 ps at SS on `top-eco2-6`) | own check on `top-eco8-2` |
| port registers from their level's mean | 40 ps in func, 493 ps in shift | lanes 21.4 ps; top 32.4 ps in func and 58.9 ps in shift at SS | own check on `top-eco8-2` |
| SLVT share | at most 25% a level | lane 2.5%, top 12.4% | own check on `lane-fill-pads-eco-3`, `top-eco8-2` |
| lane outline | square, at most 21,000 um2 | 144.72 x 144.72 um, 20,944 um2 | `lane-fill` |
| die | 2:1, at most 203,000 um2 | 636.66 x 318.33 um, 202,668 um2 | `top-r4c` |
| channels between lanes | at most 12 um | 9.94 to 10.08 um | own check on `top-eco8-2` |
| reserved M6 over each lane | one third | 33.4% in six bands | floorplan check (CI) |
| lane cells at synthesis | 27,000 estimated, 81,000 allowed | 73,328 | `lane-fill-pads-signoff-2` |
| both modes close at every level | sign-off | met at both levels, every corner and both modes | `lane-fill-pads-signoff-2`, `top-eco8-2-signoff` |

IR maps at 1.25 times the virus power, from the own checks on `top-eco8-2` and `lane-fill-pads-eco-3`: the top's [VDD](doc/images/ntd_top_ir_VDD.png) and [VSS](doc/images/ntd_top_ir_VSS.png) and [VDD](doc/images/ntd_top_ir_VDD_before.png) and [VSS](doc/images/ntd_top_ir_VSS_before.png) before the grid fix, and the lane's [VDD](doc/images/ntd_lane_ir_VDD.png) and [VSS](doc/images/ntd_lane_ir_VSS.png).

Power: neither level has clock gates. Every enable is a multiplexer ahead of its flip-flop, so every flip-flop is clocked in every cycle (design review T2). Recovering that power is later work.

## What is closed and what is open

Closed: the specification, interface document, integration notes and design review table, the Murphi models of the bank protocol, the reference model, the RTL of both levels, the self-checking bench, mutation testing and coverage at both levels, constraints for `func` and `shift`, scan stitching by location with its shift simulation, both levels' flows from RTL to GDS, the lane's sign-off (SIGNOFF PASS in `lane-fill-pads-signoff-2`), the lane's outline and router markers, the top's sign-off on its final database (SIGNOFF PASS in `top-eco8-2-signoff`): setup and hold in both modes at every corner, slew and capacitance at the lane pins, clock slew, port registers, texel and scan outputs, bump pins, static drop, DRC, LVS and routing; and the own checks, all of which pass on these layouts: scan shift at both levels, four-state, floorplan targets, flat timing across the levels, the clock targets (insertion, lane pins, skew in a lane and across levels, port registers) and the drop at 1.25 times the virus power. Each own check was seen to fail on its bad input in this series.

Open (the design is not signed off):
- `make signoff` has not yet passed from a clean checkout, so release 1.0 has not been made: `release-1` failed at the lane's sign-off (setup SS -15.1 ps, for which `make lane-vt` was added), and `release-2` failed in the top's first rebuild stage (an emptied leaf net, fixed), and `release-3` is under way, with the lane signed off in it and the top through its first rebuild stage ([runs/rebuild.rst](runs/rebuild.rst)). The rebuild's three-stage top chain has not yet run on a routed top, so whether it closes the top as the eight stages did is not known. `make handoff` wrote GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, an SDC for each mode and the drop summary of both levels from the databases of record;
- `runs/signoff.csv` holds the top's figures of `top-eco8-2-signoff`, and sign-off's `record` group wants the run's figures within 2% of them. The rebuilt top will likely miss on cell area: release-2's routed top flow has 5,236.3 um2 of the top's own cells against the 5,126.7 um2 of the flow of record, whose eight stages then added 515 um2 up to the recorded 5,641.5 um2 (allowed 5,528.7 to 5,754.3); the first and seventh stages, whose settings the rebuild's two ECO stages take, added 117.7 and 54.8 um2 in the chain of record (areas read from the databases with the same rule: cells other than macros, fill, decap and taps). Where the rebuilt top's first sign-off misses there, its figures are to be recorded with `signoff run --record` on the rebuilt top, committed, and the sign-off steps run again, which the build steps' key allows without a rebuild;
- the rebuilt lane's hold at FF is +1.9 ps in `lane-vt-trial-signoff` and in `release-2`'s lane sign-off, 9.4 ps thinner than in the lane of record, on `fill_word[106]` to the weight SRAM's write data `u_memory1/u_ram/wd_in[106]` against the SRAM's 50 ps hold; the same class read +11.3 ps alone and +11.25 ps in flat timing on the databases of record, and the rebuilt lane has not been read in flat timing yet ([runs/rebuild.rst](runs/rebuild.rst));
- the repair after the top's flow built its tree cloned the trunk's `clktrunk_head1` although the trunk was dont_touch; the clone stays, and the window now delays its registers;
- two mutants survive, each argued in its record and listed: the lane array's stage-flag reset, which only a core reset shorter than the specified 16 cycles would show, and `u_fetch.first_beat` as the condition of the slot and tag load, which the dispatcher's holding of `job_data` between a lane's beats makes equivalent at the top's ports;
- the lane's views take setup at the 320 ps limit for every input, which costs the top up to about 60 ps on inputs that arrive sharper; the top closes with it, and per-pin slews were not tried;
- the locked limits give the scan ports no budget in `func`, so the top's configuration holds them to 380 ps there.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, Debian's `rumur`. `scripts/install.sh` checks them.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs, then `make ci` |
| `make ci` | `signoff --only lock,design,bench,mutants,coverage` at both levels beside the lane flow through detailed placement, the floorplan and chain check on the placed lane and on a bad input, `signoff --early` on the placed lane and on the top's netlist |
| `make signoff` | both levels from the sources to GDS: the lane's flow, ECO, threshold swaps (`make lane-vt`, into `build/ntd_lane/vt/`) and views, its `signoff run` beside the top's flow, the top's rebuild chain (`make top-rebuild1` to `make top-rebuild3`, two ECO stages and the threshold swaps into `build/ntd_top_final/`), the top's `signoff run`, then every own check and its bad input; a stopped run taken up again skips each build step that passed on the same committed files outside `runs/`, `doc/` and `README.md`, and each sign-off step and own check that passed on the same committed tree |
| `make handoff` | GDS, LEF, Liberty for three corners, netlist, SPEF for each extraction corner, SDC for each mode and the IR summary of both levels in `build/handoff/` |
| `make lane-final`, `make top-final`, `make top-grt` | the flows into `build/ntd_lane/base/` and `build/ntd_top/`, and the top through global routing alone |
| `make lane-eco`, `make lane-vt`, `make top-eco`, `make top-eco2` to `make top-eco5`, `make top-eco7`, `make top-eco8`, `make top-rebuild1` to `make top-rebuild3` | the ECO stage on a copy of the routed lane in `build/ntd_lane/eco/` and the threshold swaps on a copy of it in `build/ntd_lane/vt/`, the lane's final database; the top's eight ECO stages, each on a copy of the one before in `build/ntd_top_eco/`, `build/ntd_top_eco2/` and so on, of which the fourth and eighth swap threshold voltages only and `build/ntd_top_eco8/` holds the database of record; and the rebuild's three stages into `build/ntd_top_rebuild1/`, `build/ntd_top_rebuild2/` and `build/ntd_top_final/`, the top's final database in a rebuild; `make lane-eco-finish` and `make top-eco-finish` repeat the steps after an ECO's route |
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
