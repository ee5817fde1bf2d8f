# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_top routed](doc/images/ntd_top_routed.png)

The top's database of record, after its eighth ECO stage (run `top-eco8-2`, RTL before the repairs): the four lanes along the south edge with their reserved M6 bands, the bank SRAMs in pairs above them, and the bus strip between. The lane signed off in `release-4-lane-signoff` is in [doc/images/ntd_lane_routed.png](doc/images/ntd_lane_routed.png).

**Status: not signed off.** The RTL and the lane's constraints changed after the last signed-off layouts. The register port now carries out every access around a reset once and acknowledges it in order, also at power-up (commits `9315365` and `0a17762`), repeats in full a write that a register-port reset meets before its acknowledge is confirmed (commit `9f85c4a`), holds the access begun for a `cfg_req` until `cfg_req` falls, so that a repeat after a reset never takes the bus that the driver set after seeing `cfg_ack` (commit `b9338d7`), and gives the acknowledge of such a repeat the data of the access as first presented (commit `98810dd`). The lane's level 0 reaches layer 1 two cycles earlier, so request to texel stays within 74 cycles at any request timing without conflicts (commit `49f499d`), and the lane's weight SRAM setup and hold checks are made 10% longer, as the bank SRAMs' are (commit `50351d3`). The bench on the current RTL passes every run, and each repair has a run that fails on the RTL before it ([runs/rtl-repairs.rst](runs/rtl-repairs.rst)). The lane's build reads none of the register port's RTL, so the lane built in the full rebuild `release-4` (build files of commit `35af9b0`) is the current lane, and its sign-off run `release-4-lane-signoff` reads SIGNOFF PASS with the derated weight SRAM checks. `make signoff` from a clean checkout of commit `4284357` (sources of `e6faa33`) ran to the end and failed four items of the top's sign-off: clock pin slew at TT in both modes, 78.3 ps at `g_result[3].u_stage/held_data[11]` with 44 of 2,821 pins over 60 ps, and two `record` items, 18 exceptions and 6,354 excepted endpoints against 17 and 6,322 in `runs/signoff.csv`. The tree builder leaves the result stages of `g_result[2]` and `g_result[3]` off the trees of their columns, and the repair after the tree puts each of them on one clone of its column head; since commit `dcf6eff` the top's flow splits the register clock pins of such a clone into groups of at most 14, each on its own copy of the clone. On a scratch top of the current sources, built on views of a placed lane to its first-pass route (`scratch-top-route`), no register clock pin of the top reads over 49.7 ps at TT and the groups' nets 18.9 ps, and after the first rebuild stage on it (`scratch-rebuild1`, routed with 0 markers) none over 41.0 ps; `runs/signoff.csv` holds the two exception figures as `signoff run --record --only exceptions` read them on that top, the same as the failed run's ([runs/top-clock-groups.rst](runs/top-clock-groups.rst)). On that scratch top the threshold swaps and the closing stage end at setup SS +6.9 ps and hold FF +7.1 ps in sign-off's own `slack` group, with no register clock pin over 41.0 ps at TT in its `clocks` group (`scratch-close-signoff`); the own flat timing and clock checks, run on it with a finished lane that it was not balanced to, fail hold at FF by 13.8 ps and skew across levels by 2.8 ps, both on `g_result[1]`'s stage (`scratch-checks`). No top with the groups has been built to the end or signed off: `release-11`, `make signoff` of commit `6044cb5` (the current sources) in a clean clone, signed off the lane again (SIGNOFF PASS, the figures of `release-4-lane-signoff`) and passed the top's flow with the groups through its first-pass route, but the chain from an empty build (about nine hours here) does not fit a session ([runs/rebuild.rst](runs/rebuild.rst)). The register-port repairs from `9f85c4a` on are therefore in the RTL alone in every finished layout of this checkout's records, and the last finished top layouts here are `release-4`'s (RTL of `0a17762`) and `release-5`'s (RTL of `9f85c4a`, 8.2 ps short of setup).

The lane's sign-off rows below come from `release-4-lane-signoff`. The top's layout figures and the own checks' rows come from the databases of record, built from the RTL of commit `128ce86` before these repairs: the lane's sign-off run `lane-fill-pads-signoff-2` and the top's `top-eco8-2-signoff` read SIGNOFF PASS on them, but they no longer match the RTL, and `make signoff` had not passed from a clean checkout on that RTL either (`release-1` to `release-3`). The bench, latency and register-port rows are measured on the current RTL. The records of the layout runs are [runs/lane-fill-pads.rst](runs/lane-fill-pads.rst) and [runs/lane-ir.rst](runs/lane-ir.rst) for the lane and [runs/top-eco4.rst](runs/top-eco4.rst) and [runs/top-eco7.rst](runs/top-eco7.rst) for the top, and [runs/index.rst](runs/index.rst) lists every run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency, from the request's transfer to the texel's, `tex_ready` at 1, no fill word or register write | at most 74 cycles without conflicts, at any request timing | 71 in the workload (bank waits included); 73 with requests 8, 8, 8, 10 cycles apart (34 at each lane, no bank wait; 75 before `49f499d`); 74 with the gaps that reach the bound exactly (no bank wait; 76 before); 62 at random spacings of 7 to 14; 77 at random spacings of 4 to 14 and after pauses, with bank waits | bench `test=workload`, `test=sparse` on commit `e3fb7d7` |
| register port around resets and at power-up | the interface's rules | every access carried out once; a write acknowledged in the synchronizers' window is repeated after the core reset; a write waiting for its acknowledge through a register-port reset and then a core reset keeps its value (364 points, and 666 through joint resets); a repeat after a reset takes the access as presented and its acknowledge carries that access's data, whatever the driver sets after `cfg_ack` (128 points through a register-port reset, 256 through a core and a register-port reset, with the bus turned round); every register at its reset value after power-up | bench `test=reset_cfg`, `test=reset_core`, `test=reset_both` on commit `d62bc83`; each fails on the RTL before its repair (sign-off's `faults`, 11 of 11, run `me37-faults`) |
| every texel against the model | all | all runs pass | bench, all runs, on commit `d62bc83` (`me37-faults`, `release-7`'s lane sign-off) and on `e6faa33` (`release-8`'s lane sign-off) |
| coverage of lines and branches | sign-off's bar | 100% lines and branches at both levels | `release-4-lane-signoff`, `top-eco8-2-signoff` |
| mutants | sign-off's bar | pass at both levels (lane 30 of 30 and 19 of 20; top 29 of 30 caught, 1 set aside); survivors: the lane array's stage-flag reset (top) and `u_fetch.first_beat` as the condition of the slot and tag load (lane), both listed in the records | `release-4-lane-signoff`, `top-eco8-2-signoff` |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, weight SRAM checks derated | `release-4-lane-signoff` |
| lane setup, func | 0 | SS +4.1 ps (+9.2 ps on register paths), TT +53.0 ps, FF +78.6 ps | `release-4-lane-signoff` |
| lane setup, shift | 0 | SS +5,390 ps | `release-4-lane-signoff` |
| lane hold, func and shift | 0 | SS +16.5 ps, TT +16.1 ps, FF +7.1 ps (weight SRAM write data, derated check) | `release-4-lane-signoff` |
| lane slew and capacitance | 320 ps, the cells' limits | met | `release-4-lane-signoff` |
| lane clock slew | 60 ps (sign-off's) | 44.1 ps at TT | `release-4-lane-signoff` |
| lane routing, DRC and LVS | no marker, clean | 0 markers, clean | `release-4-lane-signoff` |
| lane utilization, final layout | 54% (52 to 56 in the own check) | 54.7% | own check `check-floorplan-targets` on `release-4`'s lane |
| lane static IR drop at the virus power | 0.8% | 0.46% VDD, 0.49% VSS | `release-4-lane-signoff` |
| lane static IR drop at 1.25 times the virus power | 1.0% | 0.57% VDD, 0.59% VSS, at a clock buffer (`clkbuf_5_29__f_clk`); 0.35% and 0.48% on the lane of record | own check `check-ir-lane` on `release-4`'s lane, run in the `release-5` clone |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | `top-eco8-2-signoff` |
| top setup, func | 0 | SS +6.4 ps, TT +139.8 ps, FF +182.8 ps (SS -1.5 ps in `top-eco7-1-quick` before the threshold swaps) | `top-eco8-2-signoff` |
| top output ports, func | 0 | met, SS +127.7 ps | `top-eco8-2-signoff` |
| top setup, shift | 0 | SS +4,264 ps | `top-eco8-2-signoff` |
| top hold, func and shift | 0 | SS +44.4 ps, TT +29.9 ps, FF +13.8 ps | `top-eco8-2-signoff` |
| top slew and capacitance | 320 ps, the cells' and the lane views' limits | met (3 lane pins up to 417.3 ps in `top-eco5-2-signoff`, 1 at 326.1 ps in `top-eco7-1-quick`) | `top-eco8-2-signoff` |
| top clock slew | 60 ps (sign-off's) | 52.9 ps at TT (65.2 ps in `top-eco2-6-signoff`); missed on the current RTL at 78.3 ps at TT, 44 pins over, before the clock groups; 49.7 ps at TT with the groups on a first-pass route | `top-eco8-2-signoff`; the miss in `make signoff` of `4284357`; `scratch-top-route` (`probe-route-slew`) |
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
| SLVT share | at most 25% a level | lane 2.5% (1,905 of 76,240 cells); top 12.4% on `top-eco8-2`, 11.9% on `release-4`'s top | own check `check-floorplan-targets` on `release-4`'s lane, and on `top-eco8-2` |
| lane outline | square, at most 21,000 um2 | 144.72 x 144.72 um, 20,944 um2 | `lane-fill` |
| die | 2:1, at most 203,000 um2 | 636.66 x 318.33 um, 202,668 um2 | `top-r4c` |
| channels between lanes | at most 12 um | 9.94 to 10.08 um | own check on `top-eco8-2` |
| reserved M6 over each lane | one third | 33.4% in six bands | floorplan check (CI) |
| lane cells at synthesis | 27,000 estimated, 81,000 allowed | 74,440 | `release-4-lane-signoff` |
| both modes close at every level | sign-off | met at both levels, every corner and both modes | `release-4-lane-signoff`, `top-eco8-2-signoff` |

IR maps at 1.25 times the virus power, from the own checks on `top-eco8-2` and on `release-4`'s lane: the top's [VDD](doc/images/ntd_top_ir_VDD.png) and [VSS](doc/images/ntd_top_ir_VSS.png) and [VDD](doc/images/ntd_top_ir_VDD_before.png) and [VSS](doc/images/ntd_top_ir_VSS_before.png) before the grid fix, and the lane's [VDD](doc/images/ntd_lane_ir_VDD.png) and [VSS](doc/images/ntd_lane_ir_VSS.png).

Power: neither level has clock gates. Every enable is a multiplexer ahead of its flip-flop, so every flip-flop is clocked in every cycle (design review T2). Recovering that power is later work.

## What is closed and what is open

Closed: the specification, interface document, integration notes and design review table, the Murphi models of the bank protocol, the reference model, the RTL of both levels with the register-port and latency repairs, the self-checking bench with a run for each repair that fails on the RTL before it, constraints for `func` and `shift` with the weight SRAM checks derated, scan stitching by location with its shift simulation, both levels' flows from RTL to GDS, and the own checks, each of which was seen to fail on its bad input. On the databases of record, built from the RTL before the repairs, both levels read SIGNOFF PASS (`lane-fill-pads-signoff-2`, `top-eco8-2-signoff`) and every own check passed.

Open (the design is not signed off):
- no top of the current RTL has been laid out to the end and signed off in this checkout's runs (its lane has, in `release-4-lane-signoff` and again in the lane sign-offs of `release-5` to `release-8` and `release-11`). `make signoff` from a clean checkout of `4284357` laid one out and failed its sign-off on the four items in the status above, and `make signoff` has never passed from a clean checkout. From an empty build the chain takes about eight and a half hours, longer than a working session: `release-6` to `release-8` were ended by a stop and lost with their machines before the top's sign-off, `release-9` and `release-10` were stopped in the lane's flow for the clock changes of `4666f5f` and `dcf6eff`, and `release-11` (commit `6044cb5`) passed the lane's steps, the lane's sign-off and the top's flow, and its first rebuild stage could not end before the session did. The chain resumes only where its build folder survives the stop. The last finished tops are `release-4`'s (register port before `9f85c4a`; setup SS +23.9 ps and hold FF +13.0 ps in the 22 sign-off groups that ran) and `release-5`'s (before `b9338d7`; its threshold swaps left setup 8.2 ps short on a path from `u_hash`'s valid register to lane 3's dispatcher, which the closing stage `make top-close` is meant to take and has not yet run on). The run records are in [runs/rebuild.rst](runs/rebuild.rst). On the rebuilt lane the scan shift simulation, the IR check at 1.25 times and the floorplan targets (utilization 54.7%) have passed, and its clock rows above are still from the lane of record. `make handoff` wrote its views from the databases of record, which no longer match the RTL;
- `runs/signoff.csv` holds the top's layout figures of `top-eco8-2-signoff` (its bench and lane figures are the current RTL's and `release-4`'s, and its exception figures `scratch-top-exceptions`'s), and sign-off's `record` group wants a run's figures within 2% of them. The sign-off of `4284357` found its top's other figures within that; a top built with the groups may miss it on cell area, slack or wire length, and is then to be recorded with `signoff run --record` while its sign-off runs;
- the own checks have not run on a top with the clock groups built on the finished lane's views. On the scratch top, balanced to a lane at its tree stage, flat hold at FF reads -13.8 ps and skew across levels 102.8 ps at SS against 100 ps, both on the 57 registers of `g_result[1]`'s stage, clocked at 524.6 to 536.9 ps at SS on three leaves of column 0, 18 ps after the next leaf and 41 ps after every other ([runs/top-clock-groups.rst](runs/top-clock-groups.rst)). The same three leaves are the latest on `release-11`'s top after its flow, so the finished top may miss the skew as well. Skew across levels was 90.1 ps on `top-eco8-2`;
- request to texel is bounded at 74 cycles only without bank waits, as the requirement states. With bank waits it reached 77 cycles at random spacings of 4 to 14. A request that waits in the request register for the 7-cycle admission spacing adds that wait to the bound's argument, and every such wait that was simulated came with bank waits;
- a register access acknowledged on one of the first two `cfg_clk` edges after `rst_n` falls may have been carried out before the core reset (interface, Resets): a read then returns the value from before the reset, and a write is repeated after it;
- two outcomes around resets are stated rather than fixed (interface, Resets). A write whose `cfg_ack` had risen before a register-port reset, and whose `cfg_req` is still 1 when a core reset begins after it, leaves either its value or the reset value. A write whose `cfg_req` falls during a joint reset may or may not take effect, which a scratch bench of the register port saw for a write acknowledged in the window above when `cfg_rst_n` fell before the second `clk` edge after `rst_n` rose;
- since `b9338d7` the interface requires `cfg_req` at 0 on the first `cfg_clk` edge after power-up: a port that keeps an access through a reset cannot tell a random start state from such an access, and with a write held at 1 from time 0 the repaired RTL left register 0 wrong at 7 of the random start seeds 1 to 9 of `test=reset_both` ([runs/rtl-repairs.rst](runs/rtl-repairs.rst)). The bench's moved-bus sweeps turn the bus only on the edge after the driver sees `cfg_ack`, drop `cfg_rst_n` only up to seven edges after the first sampling of `cfg_req`, and start the core reset only before the acknowledge;
- `u_fill`'s valid register feeds the address select of all eight bank SRAMs across the die, so the top's timing after its flow depends on where that register lands: `release-5`'s flow placed it under the west trunk head and read setup SS -84.4 ps on the east banks, against -29.3 ps in `release-4`. The rebuild stages repaired it, but left -8.2 ps after the swaps on the same kind of path, `u_hash`'s valid register to lane 3's dispatcher. The RTL was not changed for either;
- the repair after the top's tree clones the column heads `clktrunk_head1` and `clktrunk_head2` although the trunk is dont_touch, because the tree builder leaves the result stages of `g_result[2]` and `g_result[3]` off its trees (why was not found); the clones stay, and their clock pins go in groups of at most 14 on copies of them. Eight registers of `g_result[3]` that the trunk script gives to column 3 hang on a leaf about 110 um north of the stage and read 49.7 ps at TT on `scratch-top-route`, the top's worst clock pin there;
- two mutants survived, on the RTL before the repairs and again after them (the top's on commit `9f85c4a`), each argued in its record: the lane array's stage-flag reset, which only a core reset shorter than the specified 16 cycles would show, and `u_fetch.first_beat` as the condition of the slot and tag load, which the dispatcher's holding of `job_data` between a lane's beats makes equivalent at the top's ports;
- the lane's views take setup at the 320 ps limit for every input, which costs the top up to about 60 ps on inputs that arrive sharper; the top closed with it, and per-pin slews were not tried;
- the locked limits give the scan ports no budget in `func`, so the top's configuration holds them to 380 ps there;
- the top's eight ECO stages (`make top-eco` to `make top-eco8`) were made for the layouts of the RTL before the repairs and ran on the trees up to commit `13d0f33`. They stay in the tree for their records, outside `make signoff` and CI.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, Debian's `rumur`. `scripts/install.sh` checks them.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs, then `make ci` |
| `make ci` | `signoff --only lock,design,bench,mutants,coverage` at both levels beside the lane flow through detailed placement, the floorplan and chain check on the placed lane and on a bad input, `signoff --early` on the placed lane and on the top's netlist |
| `make signoff` | both levels from the sources to GDS: the lane's flow, ECO, threshold swaps (`make lane-vt`, into `build/ntd_lane/vt/`) and views, its `signoff run` with the release bars beside the top's steps, the top's flow with its detailed route ended after the router's first passes (`make top-route-first-pass`), the top's rebuild chain (`make top-rebuild1` to `make top-rebuild3`: an ECO stage with a new route, a second one only where the first leaves more than 20 ps of setup or any hold, slew or capacitance miss, and the threshold swaps into `build/ntd_top_final/`) and its closing stage (`make top-close`, slower threshold twins of clock buffers on the worst paths' capture clocks, into `build/ntd_top_close/`, the top's final database), the top's `signoff run`, then every own check and its bad input; a stopped run taken up again skips each build step that passed on the same committed files, leaving out records, documents, the bench, tests, the model and sign-off configurations (and, for the lane's steps, the top's own RTL, settings and constraints), and each sign-off step and own check that passed on the same committed tree |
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
