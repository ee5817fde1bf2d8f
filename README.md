# Dutar-NTD

Dutar-NTD is the neural texture decoder of one shader cluster of a mobile GPU. It takes texel requests (two 15-bit coordinates, a material slot and a tag), looks up the four bilinear corners of eight resolution levels in a hashed latent table of 16,384 four-feature entries held in eight 256x256 SRAM banks, interpolates 32 features and runs them through a 32-16-16-8 INT8 network in each of four lanes, and returns eight 8-bit channels in request order. It is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C, as a top level `ntd_top` holding four copies of the hardened partition `ntd_lane`, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![ntd_top placed](doc/images/ntd_top_placed.png)

The top after detailed placement (run `top-ci-lane`): four lanes along the south edge, the eight banks in mirrored pairs above them, the west logic column. The lane alone is in [doc/images/ntd_lane_placed.png](doc/images/ntd_lane_placed.png), with its six reserved M6 bands.

**Status: not signed off.** The design is placed at both levels; the clock tree, routing, GDS and the full sign-off have not been run. Figures below come from the RTL, constraints and flow of commit `47e549b` and the runs named in [runs/index.rst](runs/index.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| texel interval, workload | at most 7.0 cycles | 7.000 | bench `test=workload` |
| request-to-texel latency, workload | at most 74 cycles | 72 | bench `test=workload` |
| every texel against the model | all | all runs pass, 256 vector texels equal in both models | bench, all runs |
| mutants caught | 26 of 30, 14 of 20 control | pass at both levels; one survivor at the top, none in the lane | `signoff --only mutants` in CI |
| lane setup at SS, placed | within about 47 ps of 943 ps | -1.07 ps WNS, -2.08 ps TNS | `lane-ci` |
| top setup at SS, placed on lane views | within about 47 ps | -1.70 ps WNS, -1.70 ps TNS | `top-ci-lane` |
| hold at FF, placed, ideal clocks | 0 | lane -1.85 ps, top -12.3 ps (no hold repair yet) | `lane-ci`, `top-ci-lane` |
| lane utilization, final layout | 54% | 46.9% placed (54.5% expected after the tree and repair) | `lane-ci` |
| lane outline | square | 141.48 x 141.48 um | `lane-ci` |
| die | 2:1 | 623.70 x 311.85 um | `top-ci-lane` |
| channels between lanes | at most 12 um | 10 um | `top-ci-lane` |
| reserved M6 over each lane | one third | 33.4% in six bands | `lane-ci` |
| SLVT share | at most 25% a level | lane 0.3%, top 0% placed | `lane-ci`, `top-ci-lane` |
| lane cells | 27,000 estimated | 57,150 synthesized | `lane-trial` |
| top's own cells | 15,000 estimated | 17,457 synthesized | `top-ci-lane` |
| skew, insertion delay, clock slew | 80 / 100 ps, 595 ps | not measured: no clock tree yet | |
| static IR drop at 1.25 times the virus power | 3% a rail | not measured | |
| both modes close at every level | sign-off | not run | |

## What is closed and what is open

Closed: the specification and interface document, the design review table, the Murphi models of the bank protocol, the reference model, the RTL of both levels, the self-checking bench (all runs pass), mutation testing at both levels, constraints for `func` and `shift` at both levels, both flows through detailed placement at 943 ps within the stage's target, the lane abstract, and the CI checks below.

Open:
- clock trees, scan stitching, hold repair, routing, GDS, the hand-off views and every sign-off group beyond `lock`, `design`, `bench` and `mutants`;
- the scan shift simulation, the four-state simulation, the flat-timing and skew scripts, and the IR-drop figures and maps;
- coverage (not yet in CI, which starts at RTL freeze);
- one surviving mutant at the top: the lane array's reset of its multiply and accumulate flags stuck inactive. Those flags follow the sequencer's own reset within two cycles, so only a core reset shorter than the specification's minimum of 16 cycles could show it, and no test within the specification can;
- the lane is 2.1 times the planned size and the die is 623.70 x 311.85 um instead of about 510 x 255 um, a floorplan change that has not had a review of its own;
- two placed paths near zero slack with RTL causes (the merge's single lane-select register, and the weight-fill path of about 500 um to `u_lane3` in one cycle), and result buses from the far lanes that a global route of an earlier placement read at -122.7 ps;
- the locked limits give the scan ports no budget in `func`, so the top's SDC holds them to 380 ps there.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, Debian's `rumur`. `scripts/install.sh` checks them.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs, then `make ci` |
| `make ci` | `signoff --only lock,design,bench,mutants` at both levels beside the lane flow through detailed placement, the floorplan check on the placed lane and on a bad input, `signoff --early` on the placed lane and on the top's netlist |
| `make lane-place`, `make top-place` | the flows into `build/ntd_lane/` and `build/ntd_top/` |
| `make lane-abstract`, `make pictures` | the lane's LEF and timing views, the layout pictures |
| `make bench` | every bench run on the RTL, outside sign-off |
| `make model` | the Murphi models (needs `rumur`) |
| `make vectors` | writes `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/`, `macros/` | RTL, one module per file, and the project's SRAM models |
| `model/` | reference model, vector generator, Murphi models |
| `tb/`, `tests/` | testbench, model tests, generated vectors and the floorplan check's bad input |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and scan scripts, each level's settings and hooks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design files |
| `runs/` | run table and records |
| `scripts/` | CI, install and the floorplan check |
