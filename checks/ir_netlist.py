"""Gate netlists and cell models for simulation."""

import argparse
import glob
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)")


def typical_libraries():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    found = []
    for vt in ("L", "R", "SL"):
        found += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{vt}VT_TT_nldm_2*.lib*")))
    return found


def prepare(text):
    """Drops instances without connections (taps, fill) and renames instances that share a net's name."""
    modules = re.split(r"(?m)^(?=\s*module\b)", text)
    kept = []
    dropped = 0
    renamed = 0
    for module in modules:
        lines = module.splitlines()
        nets = {match[1] for match in map(DECLARATION.match, lines) if match}
        for line in lines:
            match = INSTANCE.match(line)
            if match and match[1] not in ("module", "wire", "input", "output", "inout", "assign", "reg"):
                if re.search(r"\(\s*\)\s*;\s*$", line):
                    dropped += 1
                    continue
                if match[2] in nets:
                    line = line[:match.end(2)] + "_cell" + line[match.end(2):]
                    renamed += 1
            kept.append(line)
    return "\n".join(kept) + "\n", dropped, renamed


def cell_models(target):
    """Functional models of the kit's cells from Liberty. The clock gate has none there."""
    commands = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in typical_libraries())
    subprocess.run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {target}"], check=True)
    with open(target) as stream:
        body = stream.read()
    # the cells' insides stay out of traces, only the nets between them count
    with open(target, "w") as stream:
        stream.write("/*verilator tracing_off*/\n" + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", help="also write the cell models here")
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    parts = []
    for path in arguments.netlists:
        with open(path) as stream:
            text, dropped, renamed = prepare(stream.read())
        print(f"{path}: {dropped} instances without connections dropped, {renamed} renamed")
        parts.append(text)
    with open(arguments.output, "w") as stream:
        stream.write("".join(parts))
    if arguments.cells:
        cell_models(arguments.cells)
    return 0


if __name__ == "__main__":
    sys.exit(main())
