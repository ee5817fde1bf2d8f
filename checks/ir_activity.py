"""Activity of one level's gate netlist in the power-virus run of the testbench, as SAIF."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

import ir_netlist

LANE_RTL = ["rtl/ntd_lane*.v", "rtl/ntd_weight_memory.v"]


def files(patterns):
    found = []
    for pattern in patterns:
        found += sorted(glob.glob(pattern))
    return found


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="+test=workload")
    arguments = parser.parse_args()
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for stale in ("virus.saif", "activity.txt"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))

    # netlist as the database holds it, so that every name matches the layout
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {arguments.odb}\nwrite_verilog {out}/layout.v\n")
    if run(["openroad", "-no_init", "-exit", "-threads", "1", script], os.path.join(out, "write_netlist.log")):
        print(f"activity: openroad could not write the netlist of {arguments.odb}")
        return 1
    with open(os.path.join(out, "layout.v")) as stream:
        text, dropped, renamed = ir_netlist.prepare(stream.read())
    with open(os.path.join(out, "netlist.v"), "w") as stream:
        stream.write(text)
    print(f"activity: {arguments.odb}, {dropped} instances without connections dropped, {renamed} renamed")
    ir_netlist.cell_models(os.path.join(out, "cells.v"))

    # The lane's netlist takes the place of u_lane0 under the top's RTL, or
    # the top's netlist stands over the lanes' RTL.
    lane_rtl = files(LANE_RTL)
    if arguments.level == "lane":
        with open(os.path.join(out, "netlist.v")) as stream:
            text = re.sub(r"^module ntd_lane\b", "module ntd_lane_gates", stream.read(), count=1, flags=re.M)
        with open(os.path.join(out, "netlist.v"), "w") as stream:
            stream.write(text)
        with open("rtl/ntd_top.v") as stream:
            top, count = re.subn(r"^(\s*)ntd_lane(\s+u_lane0\b)", r"\1ntd_lane_gates\2", stream.read(), flags=re.M)
        if count != 1:
            print("activity: no instance u_lane0 of ntd_lane in rtl/ntd_top.v")
            return 1
        with open(os.path.join(out, "ntd_top.v"), "w") as stream:
            stream.write(top)
        design = [path for path in files(["rtl/*.v"]) if path != "rtl/ntd_top.v"] + [f"{out}/ntd_top.v"]
        scope = "ir_virus_trace/bench/dut/u_lane0"
    else:
        design = lane_rtl
        scope = "ir_virus_trace/bench/dut"
    sources = design + files(["macros/*.v"]) + [f"{out}/netlist.v", f"{out}/cells.v", "checks/ir_cell_models.v"]
    sources += files(["tb/*.sv"]) + ["checks/ir_virus_trace.sv"]

    # Verilator's gate optimisation stops with an internal error (V3Localize)
    # on a traced netlist with clock gates under this testbench, so it is off.
    build = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-fno-gate",
             "-j", "1", "--build-jobs", "1", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "ir_virus_trace", "-Mdir", f"{out}/obj"] + sources
    program = f"{out}/obj/Vir_virus_trace"

    # a build of the same sources is used again
    key = hashlib.sha256(" ".join(build).encode())
    for path in sources:
        with open(path, "rb") as stream:
            key.update(stream.read())
    stamp = os.path.join(out, "build.key")
    built = os.path.exists(program) and os.path.exists(stamp) and open(stamp).read() == key.hexdigest()
    if not built:
        if os.path.exists(stamp):
            os.remove(stamp)
        if run(build, os.path.join(out, "build.log")):
            print(f"activity: Verilator could not build the simulation, see {out}/build.log")
            return 1
        with open(stamp, "w") as stream:
            stream.write(key.hexdigest())
    print(f"activity: simulation {'reused' if built else 'built'} in {out}/obj")

    # the first run gives the virus window and must pass
    period = json.load(open("designs/ntd_top.json"))["clocks"][0]["period_ns"]
    plusargs = arguments.run.split() + [f"+period_ns={period}"]
    run([program] + plusargs, os.path.join(out, "run.log"))
    log = open(os.path.join(out, "run.log")).read()
    verdicts = [line for line in log.splitlines() if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        print(f"activity: the run {arguments.run} fails on the netlist, see {out}/run.log")
        return 1
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log, re.M))
    if "virus_start_ns" not in figures or "virus_end_ns" not in figures:
        print(f"activity: the run {arguments.run} prints no virus window")
        return 1
    start = float(figures["virus_start_ns"])
    end = float(figures["virus_end_ns"])

    # the second run traces the window and stops at its end
    saif = os.path.join(out, "virus.saif")
    run([program] + plusargs + [f"+trace_file={saif}", f"+trace_from_ns={start}", f"+trace_to_ns={end}"],
        os.path.join(out, "trace.log"))
    if not os.path.exists(saif):
        print(f"activity: the traced run wrote no SAIF, see {out}/trace.log")
        return 1

    # Verilator counts the durations from time 0 although the trace starts at
    # the window, and books the time before it as T0, so the window's length
    # replaces DURATION.
    with open(saif) as stream:
        text = stream.read()
    unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", text)
    if not unit:
        print("activity: the SAIF has no TIMESCALE")
        return 1
    per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[unit[2]] / int(unit[1])
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration or abs(int(duration[1]) - end * per_ns) > per_ns:
        print(f"activity: the SAIF's DURATION is not the time from 0 to {end:g} ns")
        return 1
    text = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {round((end - start) * per_ns)})", text, count=1)
    with open(saif, "w") as stream:
        stream.write(text)
    with open(os.path.join(out, "activity.txt"), "w") as stream:
        stream.write(f"saif {saif}\nscope {scope}\nrun {arguments.run}\nfrom_ns {start}\nto_ns {end}\n")
    print(f"activity: {saif}, scope {scope}, {start:g} to {end:g} ns of the run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
