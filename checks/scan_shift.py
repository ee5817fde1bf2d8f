#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")
CLOCK_GATE_MODEL = ROOT / "checks" / "scan_icg.v"
MACRO_MODELS = sorted((ROOT / "macros").glob("*.v"))

LEVELS = {
    "lane": {
        "module": "ntd_lane",
        "chains": {"clk": [0, 1, 2, 3]},
        "resets": ["rst_n"],
    },
    "top": {
        "module": "ntd_top",
        "chains": {"clk": list(range(18)), "cfg_clk": [18]},
        "resets": ["rst_n", "cfg_rst_n"],
    },
}

SCAN_FLOP = re.compile(r"^SDFH")
SCAN_INPUT = "scan_in"
SCAN_OUTPUT = "scan_out"
SCAN_ENABLE = "scan_en"
OPEN = "<open>"
PATTERN_BITS = 256
SHORTEST_MATCH = 64
BUILD_SECONDS = 1200
RUN_SECONDS = 300


class CheckError(Exception):
    pass


# cell library

def liberty_files():
    files = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one SS Liberty file for {group} {threshold} in {LIBRARY_DIR}, "
                                 f"found {len(found)}")
            files.append(found[0])
    return files


LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
LIBERTY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
LIBERTY_STATE = re.compile(r'^\s*(ff|latch|statetable)\s*\(')
LIBERTY_GATE = re.compile(r'^\s*clock_gating_integrated_cell\s*:')


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    cell = None
    pin = None
    with opener(path, "rt") as text:
        for line in text:
            match = LIBERTY_CELL.match(line)
            if match:
                cell = {"pins": {}, "functions": {}, "sequential": False, "clock_gate": False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = LIBERTY_PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = LIBERTY_DIRECTION.match(line)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
                continue
            match = LIBERTY_FUNCTION.match(line)
            if match and pin is not None:
                cell["functions"][pin] = match.group(1)
                continue
            if LIBERTY_STATE.match(line):
                cell["sequential"] = True
            elif LIBERTY_GATE.match(line):
                cell["clock_gate"] = True
    return cells


def classify(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["clock_gate"]:
        return "clock_gate"
    if cell["sequential"]:
        return "sequential"
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell["functions"].get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    return "logic"


def prepare_library(folder):
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "asap7_ss.v"
    table = folder / "asap7_ss.json"
    files = liberty_files()
    stamp = [f"{path}:{path.stat().st_mtime_ns}" for path in [*files, Path(__file__)]]
    if table.exists() and models.exists():
        saved = json.loads(table.read_text())
        if saved.get("stamp") == stamp:
            return saved["cells"], models
    cells = {}
    for path in files:
        cells.update(read_liberty(path))
    for cell in cells.values():
        cell["kind"] = classify(cell)

    # read_liberty leaves out the clock gates, whose function is a statetable
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    script += f" write_verilog -noattr {models}"
    run_tool(["yosys", "-q", "-p", script], folder / "yosys.log", 600)
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), re.M))
    for name, cell in cells.items():
        cell["modelled"] = name in modelled
    table.write_text(json.dumps({"stamp": stamp, "cells": cells}))
    return cells, models


def run_tool(command, log, seconds, cwd=None):
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not on PATH")
        try:
            code = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            # the compiler runs under make, so the whole session is stopped
            os.killpg(process.pid, 9)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {seconds} s, see {log}")
    if code != 0:
        raise CheckError(f"{command[0]} failed with exit code {code}, see {log}")


# structural netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name" if SIMPLE_NAME.match(value) else "escaped"
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["<x>"] * (int(width) if width else 1)
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else max(1, value.bit_length())
    return [f"<{(value >> bit) & 1}>" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}
        self.loads = {}
        self.driver = {}
        self.port_bits = {}
        self.port_nets = {}

    def bits(self, item):
        name, select = item
        if name.startswith("<"):
            return [name]
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expand(self, items):
        result = []
        for item in items:
            result.extend(self.bits(item))
        return result

    def find(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second.startswith("<"):
            first, second = second, first
        self.parent[second] = first


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        spot = self.index + offset
        if spot < len(self.tokens):
            return self.tokens[spot]
        return ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError("netlist ends inside a statement")
        if expected is not None and token[1] != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            raise CheckError(f"netlist: expected a name, found '{token[1]}'")
        return token[1]

    def select(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        return (high, low)

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.expression()
                while self.peek()[1] == ",":
                    self.take(",")
                    inner += self.expression()
                self.take("}")
                self.take("}")
                return inner * count
            items = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                items += self.expression()
            self.take("}")
            return items
        if token[0] == "number":
            self.take()
            return [(bit, None) for bit in constant_bits(token[1] if "'" in token[1] else f"32'd{token[1]}")]
        # an escaped name such as \x[0] is a net of its own, not a bit of a vector x
        escaped = token[0] == "escaped"
        name = self.identifier()
        return [("\\" + name if escaped else name, self.select())]

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise CheckError(f"netlist: expected 'module', found '{self.peek()[1]}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        pending = []
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] in ("input", "output", "inout"):
                raise CheckError(f"module {module.name}: only non-ANSI port lists are read")
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                span = self.select()
                while True:
                    name = self.identifier()
                    if span is not None:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    pending.append(("assign", left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                master = self.identifier()
                if self.peek()[1] == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        value = self.take()[1]
                        depth += value == "("
                        depth -= value == ")"
                        if depth == 0:
                            break
                name = self.identifier()
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    items = [] if self.peek()[1] == ")" else self.expression()
                    self.take(")")
                    connections[pin] = items
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                pending.append(("instance", master, name, connections))
        for entry in pending:
            if entry[0] == "assign":
                left = module.expand(entry[1])
                right = module.expand(entry[2])
                if len(left) != len(right):
                    raise CheckError(f"module {module.name}: assign of {len(right)} bits to {len(left)}")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                _, master, name, connections = entry
                pins = {pin: module.expand(items) for pin, items in connections.items()}
                module.instances.append({"master": master, "name": name, "pins": pins})
        for port in module.ports:
            module.port_bits[port] = module.bits((port, None))
        return module


ANSI_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")


def read_macro_ports(path):
    text = path.read_text()
    definitions = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S):
        pins = {}
        for port in ANSI_PORT.finditer(match.group(2)):
            direction, high, low, name = port.groups()
            span = (int(high), int(low)) if high is not None else None
            pins[name] = (direction, span)
        definitions[match.group(1)] = pins
    return definitions


# connectivity

class Design:
    def __init__(self, modules, library, macros):
        self.modules = modules
        self.library = library
        self.macros = macros
        for module in modules.values():
            self.index(module)

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            child = self.modules[master]
            if pin in child.port_bits:
                return child.port_bits[pin]
        if master in self.macros and pin in self.macros[master]:
            span = self.macros[master][pin][1]
            if span is not None:
                high, low = span
                step = -1 if high >= low else 1
                return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
        if count == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in range(count - 1, -1, -1)]

    def direction(self, master, pin):
        base = pin.split("[")[0]
        if master in self.library:
            return self.library[master]["pins"].get(base)
        if master in self.modules:
            return self.modules[master].directions.get(base)
        if master in self.macros and base in self.macros[master]:
            return self.macros[master][base][0]
        return None

    def kind(self, master):
        if master in self.modules:
            return "module"
        if master in self.library:
            if SCAN_FLOP.match(master):
                return "scan_flop"
            return self.library[master]["kind"]
        if master in self.macros:
            return "macro"
        return "unknown"

    def index(self, module):
        for instance in module.instances:
            instance["bits"] = {}
            master = instance["master"]
            for pin, nets in instance["pins"].items():
                names = self.pin_bits(master, pin, len(nets))
                if len(names) != len(nets):
                    raise CheckError(f"{module.name}/{instance['name']}: pin {pin} has {len(names)} bits, "
                                     f"connected to {len(nets)}")
                for name, net in zip(names, nets):
                    root = module.find(net)
                    instance["bits"][name] = root
                    direction = self.direction(master, name)
                    if direction == "output":
                        module.driver.setdefault(root, []).append((instance, name))
                    else:
                        module.loads.setdefault(root, []).append((instance, name))
        for port, bits in module.port_bits.items():
            for bit in bits:
                module.port_nets.setdefault(module.find(bit), []).append((port, bit))

    def source(self, module, net, limit=64):
        # driver of a net, through buffers, inverters and clock gates
        inverted = 0
        gates = []
        for _ in range(limit):
            net = module.find(net)
            if net == OPEN:
                return ("unconnected", "pin", inverted, gates)
            if net.startswith("<"):
                return ("constant", net[1:-1], inverted, gates)
            for port, bit in module.port_nets.get(net, []):
                if module.directions.get(port) == "input":
                    return ("port", bit, inverted, gates)
            drivers = module.driver.get(net, [])
            if not drivers:
                return ("undriven", net, inverted, gates)
            instance, pin = drivers[0]
            kind = self.kind(instance["master"])
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = next(iter(other for name, other in instance["bits"].items() if name != pin))
            elif kind == "clock_gate":
                gates.append(instance)
                net = instance["bits"].get("CLK", OPEN)
            elif instance["master"].startswith("TIE"):
                return ("constant", "1" if instance["master"].startswith("TIEHI") else "0", inverted, gates)
            else:
                return ("cell", f"{instance['name']} ({instance['master']})", inverted, gates)
        return ("deep", net, inverted, gates)

    def reach(self, module, net, limit=4096):
        # scan inputs, module segments and scan outputs that a net reaches through buffers
        targets = []
        stack = [(module.find(net), 0)]
        seen = set()
        while stack and len(seen) < limit:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, bit in module.port_nets.get(net, []):
                if port == SCAN_OUTPUT and module.directions.get(port) == "output":
                    targets.append(("output", bit, inverted, None))
            for instance, pin in module.loads.get(net, []):
                kind = self.kind(instance["master"])
                if kind == "scan_flop" and pin == "SI":
                    targets.append(("flop", instance["name"], inverted, instance))
                elif kind in ("buffer", "inverter"):
                    for name, other in instance["bits"].items():
                        if self.direction(instance["master"], name) == "output":
                            stack.append((other, inverted ^ (kind == "inverter")))
                elif kind == "module" and pin.startswith(f"{SCAN_INPUT}["):
                    targets.append(("segment", pin, inverted, instance))
        return targets


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1])


def trace_chains(design, module, cache):
    if module.name in cache:
        return cache[module.name]
    chains = {}
    for bit in module.port_bits.get(SCAN_INPUT, []):
        chains[bit_index(bit)] = trace_chain(design, module, bit, cache)
    cache[module.name] = chains
    return chains


def trace_chain(design, module, start, cache):
    chain = {"start": start, "flops": [], "length": 0, "inverted": 0, "errors": [], "end": None}
    net = start
    seen = set()
    last = start
    while True:
        targets = design.reach(module, net)
        if not targets:
            chain["errors"].append(f"broken after {last}: net {module.find(net)} reaches no scan input "
                                   f"and no {SCAN_OUTPUT}")
            break
        if len(targets) > 1:
            names = ", ".join(target[1] if target[0] != "segment" else f"{target[3]['name']}/{target[1]}"
                              for target in targets[:4])
            chain["errors"].append(f"forks after {last} at net {module.find(net)} into {len(targets)} "
                                   f"branches ({names})")
            break
        kind, name, inverted, instance = targets[0]
        chain["inverted"] ^= inverted
        if kind == "output":
            chain["end"] = bit_index(name)
            break
        if kind == "flop":
            if name in seen:
                chain["errors"].append(f"loops back to {name}")
                break
            seen.add(name)
            chain["flops"].append(name)
            chain["length"] += 1
            chain["inverted"] ^= 1
            net = instance["bits"].get("QN", OPEN)
            last = name
            continue
        child = design.modules[instance["master"]]
        segment = trace_chains(design, child, cache).get(bit_index(name))
        if segment is None or segment["errors"] or segment["end"] is None:
            reason = "; ".join(segment["errors"]) if segment else "no such chain"
            chain["errors"].append(f"enters {instance['name']} at {name}, whose chain fails: {reason}")
            break
        prefix = instance["name"]
        chain["flops"].extend(f"{prefix}/{flop}" for flop in segment["flops"])
        chain["length"] += segment["length"]
        chain["inverted"] ^= segment["inverted"]
        out_bit = f"{SCAN_OUTPUT}[{segment['end']}]"
        net = instance["bits"].get(out_bit, OPEN)
        last = f"{prefix}/{out_bit}"
    if chain["end"] is not None and chain["end"] != bit_index(start):
        chain["errors"].append(f"ends at {SCAN_OUTPUT}[{chain['end']}]")
    return chain


def census(design, module, prefix="", context=None):
    # every scan flop with its clock root, its scan enable and the clock gates it sits behind
    flops = []
    for instance in module.instances:
        kind = design.kind(instance["master"])
        if kind == "scan_flop":
            flops.append({
                "name": prefix + instance["name"],
                "clock": resolve(design, module, instance["bits"].get("CLK", OPEN), context),
                "enable": resolve(design, module, instance["bits"].get("SE", OPEN), context),
            })
        elif kind == "module":
            child = design.modules[instance["master"]]
            inner = (module, instance, context)
            flops.extend(census(design, child, prefix + instance["name"] + "/", inner))
    return flops


def resolve(design, module, net, context):
    inverted = 0
    gates = []
    while True:
        kind, detail, flips, found = design.source(module, net)
        inverted ^= flips
        gates.extend({"module": module, "instance": gate, "context": context} for gate in found)
        if kind != "port" or context is None:
            return {"kind": kind, "detail": detail, "inverted": inverted, "gates": gates}
        parent, instance, outer = context
        net = instance["bits"].get(detail, OPEN)
        module = parent
        context = outer


def unscanned(design, module, prefix=""):
    names = []
    for instance in module.instances:
        kind = design.kind(instance["master"])
        if kind == "sequential" and not instance["master"].startswith("TIE"):
            names.append(f"{prefix}{instance['name']} ({instance['master']})")
        elif kind == "module":
            names.extend(unscanned(design, design.modules[instance["master"]], prefix + instance["name"] + "/"))
    return names


def masters(design, module, found=None):
    found = set() if found is None else found
    for instance in module.instances:
        master = instance["master"]
        if master not in found:
            found.add(master)
            if master in design.modules:
                masters(design, design.modules[master], found)
    return found


# deliberate fault

def break_netlist(source, target, module, chain, position):
    flop = chain["flops"][position]
    instance = next(item for item in module.instances if item["name"] == flop)
    text = source.read_text()
    written = re.escape(flop if SIMPLE_NAME.match(flop) else "\\" + flop)
    statement = re.compile(rf"\b{re.escape(instance['master'])}\s+{written}\s*\((.*?)\);", re.S)
    match = statement.search(text)
    if match is None:
        raise CheckError(f"cannot find {flop} in {source}")
    body = match.group(1)
    data = re.search(r"\.D\s*\(([^()]*)\)", body)
    scan = re.search(r"\.SI\s*\(([^()]*)\)", body)
    if data is None or scan is None:
        raise CheckError(f"{flop} has no D or SI connection to swap")
    changed = body[:scan.start(1)] + data.group(1) + body[scan.end(1):]
    start = match.start(1)
    target.write_text(text[:start] + changed + text[match.end(1):])
    return flop, scan.group(1).strip(), data.group(1).strip()


# shift simulation

def make_patterns(chains, cycles, seed):
    patterns = {}
    for index in chains:
        generator = random.Random(seed * 1000 + index)
        walking = "0" * 16 + "1" + "0" * 16 + "1" * 16 + "0" + "1" * 16 + "0011" * 8
        rest = "".join(generator.choice("01") for _ in range(cycles - len(walking)))
        patterns[index] = (walking + rest)[:cycles]
    return patterns


def write_harness(path, module, level, width, cycles, pattern_file, response_file):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_harness;", "",
             "    reg clock = 1'b0;",
             f"    reg [{width - 1}:0] scan_in = {width}'d0;",
             f"    wire [{width - 1}:0] scan_out;",
             f"    reg [{width - 1}:0] pattern [0:{cycles - 1}];",
             "    integer cycle;", "    integer response;", "",
             f"    {module.name} dut ("]
    clocks = set(level["chains"])
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        span = module.ranges.get(port)
        bits = abs(span[0] - span[1]) + 1 if span else 1
        if port in clocks:
            value = "clock"
        elif port in level["resets"]:
            value = "1'b1"
        elif port == SCAN_ENABLE:
            value = "1'b1"
        elif port == SCAN_INPUT:
            value = "scan_in"
        elif port == SCAN_OUTPUT:
            value = "scan_out"
        elif direction == "input":
            value = f"{bits}'d0"
        else:
            value = ""
        connections.append(f"        .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["    );", "",
              "    initial begin",
              f"        $readmemb(\"{pattern_file}\", pattern);",
              f"        response = $fopen(\"{response_file}\", \"w\");",
              f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "            #4;",
              "            $fwrite(response, \"%b\\n\", scan_out);",
              "            scan_in = pattern[cycle];",
              "            #1 clock = 1'b1;",
              "            #5 clock = 1'b0;",
              "        end",
              "        #4;",
              "        $fwrite(response, \"%b\\n\", scan_out);",
              "        $fclose(response);",
              "        $display(\"SHIFT DONE\");",
              "        $finish;",
              "    end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(work, top, level, netlists, library_models, expected, stubs, flop_count):
    width = len(top.port_bits.get(SCAN_INPUT, []))
    if width == 0 or len(top.port_bits.get(SCAN_OUTPUT, [])) != width:
        raise CheckError(f"{top.name} has no matching {SCAN_INPUT} and {SCAN_OUTPUT} ports")

    # Shifting for as many cycles as there are scan flops lets the simulation measure
    # a chain of any length, even one that the trace got wrong.
    cycles = max([chain["length"] for chain in expected.values()] + [flop_count]) + PATTERN_BITS
    patterns = make_patterns(range(width), cycles, 1)
    pattern_file = work / "pattern.txt"
    response_file = work / "response.txt"
    with open(pattern_file, "w") as output:
        for cycle in range(cycles):
            output.write("".join(patterns[index][cycle] for index in range(width - 1, -1, -1)) + "\n")
    harness = work / "scan_shift_harness.sv"
    write_harness(harness, top, level, width, cycles, pattern_file, response_file)
    stub_file = work / "physical_cells.v"
    stub_file.write_text("".join(f"module {name};\nendmodule\n\n" for name in sorted(stubs)))

    objects = work / "obj"
    # Without optimization the compiler takes about a fifth of the time, and a shift of a few
    # thousand cycles still runs in seconds.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_harness", "-Mdir", str(objects), "-j", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(harness), str(stub_file), str(CLOCK_GATE_MODEL), str(library_models),
               *[str(path) for path in MACRO_MODELS], *[str(path) for path in netlists]]
    started = time.monotonic()
    run_tool(command, work / "verilator.log", BUILD_SECONDS)
    build_seconds = time.monotonic() - started
    response_file.unlink(missing_ok=True)
    started = time.monotonic()
    run_tool([str(objects / "Vscan_shift_harness")], work / "simulation.log", RUN_SECONDS, cwd=work)
    run_seconds = time.monotonic() - started
    if "SHIFT DONE" not in (work / "simulation.log").read_text() or not response_file.exists():
        raise CheckError(f"simulation did not finish, see {work / 'simulation.log'}")
    samples = response_file.read_text().split()
    if len(samples) != cycles + 1:
        raise CheckError(f"simulation wrote {len(samples)} samples, expected {cycles + 1}")
    results = {}
    for index in range(width):
        sent = patterns[index]
        seen = "".join(sample[width - 1 - index] for sample in samples)
        results[index] = judge(sent, seen, expected.get(index))
    return results, build_seconds, run_seconds, cycles


def judge(sent, seen, chain):
    # seen[t] holds the chain's output after t rising edges, sent[t] is applied before edge t + 1
    flipped = sent.translate(str.maketrans("01", "10"))
    measured = None
    for delay in range(0, len(seen) - SHORTEST_MATCH):
        window = seen[delay:]
        if window == sent[:len(window)]:
            measured = (delay, 0)
            break
        if window == flipped[:len(window)]:
            measured = (delay, 1)
            break
    result = {"measured": measured, "passed": False, "checked": 0}
    if chain is None or chain["errors"] or chain["end"] is None:
        return result
    length = chain["length"]
    window = seen[length:]
    reference = (flipped if chain["inverted"] else sent)[:len(window)]
    result["checked"] = len(window)
    result["mismatches"] = sum(1 for first, second in zip(window, reference) if first != second)
    result["passed"] = result["mismatches"] == 0 and len(window) >= SHORTEST_MATCH
    return result


# check

def netlist_files(arguments):
    files = [Path(arguments.netlist)]
    if arguments.lane_netlist:
        files.append(Path(arguments.lane_netlist))
    for path in files:
        if not path.exists():
            raise CheckError(f"no netlist {path}")
    return files


def load_design(work, level, netlists):
    library, library_models = prepare_library(work.parent / "cells")
    macros = {}
    for path in MACRO_MODELS:
        macros.update(read_macro_ports(path))
    modules = {}
    for path in netlists:
        for name, module in Parser(tokenize(path.read_text())).modules().items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    if level["module"] not in modules:
        raise CheckError(f"no module {level['module']} in {', '.join(str(path) for path in netlists)}")
    design = Design(modules, library, macros)
    return design, modules[level["module"]], library_models


def run_check(level, work, netlists, report):
    started = time.monotonic()
    design, top, library_models = load_design(work, level, netlists)
    library = design.library
    modules = design.modules
    macros = design.macros

    used = masters(design, top)
    own_models = set(re.findall(r"^module\s+(\w+)", CLOCK_GATE_MODEL.read_text(), re.M))
    stubs = set()
    missing = []
    for master in sorted(used):
        if master in modules or master in macros or master in own_models:
            continue
        cell = library.get(master)
        if cell is not None and cell.get("modelled"):
            continue
        if re.match(r"^(FILLER|TAPCELL|DECAP)", master):
            stubs.add(master)
            continue
        missing.append(master)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")

    chains = trace_chains(design, top, {})
    flops = census(design, top)
    report["trace_seconds"] = round(time.monotonic() - started, 1)

    faults = []
    notes = []
    domain_of = {}
    for clock, indices in level["chains"].items():
        for index in indices:
            domain_of[index] = clock
    if sorted(chains) != sorted(domain_of):
        faults.append(f"{SCAN_INPUT} has bits {sorted(chains)}, the level has chains {sorted(domain_of)}")

    by_name = {flop["name"]: flop for flop in flops}
    owner = {}
    for index, chain in sorted(chains.items()):
        for name in chain["flops"]:
            if name in owner:
                chain["errors"].append(f"{name} is also on chain {owner[name]}")
            owner[name] = index
        clocks = {}
        for name in chain["flops"]:
            flop = by_name.get(name)
            root = flop["clock"]["detail"] if flop and flop["clock"]["kind"] == "port" else "other"
            clocks[root] = clocks.get(root, 0) + 1
        chain["clocks"] = clocks
        wanted = domain_of.get(index)
        if wanted is not None and set(clocks) - {wanted}:
            strays = ", ".join(f"{count} on {clock}" for clock, count in clocks.items() if clock != wanted)
            chain["errors"].append(f"holds flops of another clock than {wanted} ({strays})")

    counted = {}
    falling = []
    for flop in flops:
        clock = flop["clock"]
        root = clock["detail"] if clock["kind"] == "port" else f"{clock['kind']} {clock['detail']}"
        counted[root] = counted.get(root, 0) + 1
        if clock["inverted"]:
            falling.append(flop["name"])
    if falling:
        faults.append(f"{len(falling)} scan flops are clocked through an odd number of inverters, "
                      f"first {falling[0]}")
    chained = {}
    for index, chain in chains.items():
        clock = domain_of.get(index, "?")
        chained[clock] = chained.get(clock, 0) + chain["length"]
    for clock in sorted(set(counted) | set(chained)):
        if counted.get(clock, 0) != chained.get(clock, 0):
            faults.append(f"{counted.get(clock, 0)} scan flops on {clock}, {chained.get(clock, 0)} on its chains")
    orphans = [flop["name"] for flop in flops if flop["name"] not in owner]
    (work / "unchained.txt").write_text("".join(f"{name}\n" for name in orphans))
    with open(work / "chains.txt", "w") as output:
        for index, chain in sorted(chains.items()):
            output.write("".join(f"{index} {position} {name}\n" for position, name in enumerate(chain["flops"])))
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, first {', '.join(orphans[:5])}")

    enables = [flop for flop in flops
               if not (flop["enable"]["kind"] == "port" and flop["enable"]["detail"] == SCAN_ENABLE
                       and not flop["enable"]["inverted"])]
    if enables:
        faults.append(f"{len(enables)} scan flops have SE not on {SCAN_ENABLE}, first {enables[0]['name']}")

    gated = {}
    for flop in flops:
        for gate in flop["clock"]["gates"]:
            key = id(gate["instance"])
            if key not in gated:
                pin = gate["instance"]["bits"].get("SE", OPEN)
                test = resolve(design, gate["module"], pin, gate["context"])
                gated[key] = {"name": gate["instance"]["name"], "test": test, "flops": 0}
            gated[key]["flops"] += 1
    held = [gate for gate in gated.values()
            if not (gate["test"]["kind"] == "port" and gate["test"]["detail"] == SCAN_ENABLE)]
    if held:
        flops_held = sum(gate["flops"] for gate in held)
        sources = sorted({f"{gate['test']['kind']} {gate['test']['detail']}" for gate in held})
        faults.append(f"{len(held)} of {len(gated)} clock gates have SE not on {SCAN_ENABLE} "
                      f"({', '.join(sources)}), so {flops_held} flops behind them shift only while ENA is high")
    others = unscanned(design, top)
    if others:
        notes.append(f"{len(others)} flops or latches are not scan flops, first {', '.join(others[:3])}")

    report["chains"] = {}
    for index, chain in sorted(chains.items()):
        report["chains"][index] = {"clock": domain_of.get(index), "length": chain["length"],
                                   "inverted": chain["inverted"], "errors": chain["errors"],
                                   "first": chain["flops"][0] if chain["flops"] else None,
                                   "last": chain["flops"][-1] if chain["flops"] else None}
    report["flops"] = counted
    report["faults"] = faults
    report["notes"] = notes

    results, build_seconds, run_seconds, cycles = simulate(work, top, level, netlists, library_models,
                                                           chains, stubs, len(flops))
    report["build_seconds"] = round(build_seconds, 1)
    report["run_seconds"] = round(run_seconds, 1)
    report["cycles"] = cycles
    for index, result in results.items():
        entry = report["chains"].setdefault(index, {"clock": None, "length": 0, "inverted": 0, "errors": []})
        entry["simulation"] = result
    passed = not faults
    for entry in report["chains"].values():
        if entry["errors"] or not entry.get("simulation", {}).get("passed"):
            passed = False
    return passed


def describe(report):
    lines = [f"scan shift check of {report['module']}: {report['netlists']}"]
    if "error" in report:
        lines.append(f"error: {report['error']}")
    chains = report.get("chains", {})
    if chains:
        lines.append("chain  clock    length  output   trace  simulation")
        for index, entry in sorted(chains.items(), key=lambda item: int(item[0])):
            simulation = entry.get("simulation")
            if simulation is None:
                shown = "not run"
            else:
                measured = simulation["measured"]
                found = "no delay matches"
                if measured:
                    found = f"delay {measured[0]}, {'inverted' if measured[1] else 'true'}"
                if simulation["passed"]:
                    shown = f"pass ({found}, {simulation['checked']} bits)"
                elif simulation["checked"]:
                    shown = f"FAIL ({simulation['mismatches']} of {simulation['checked']} bits wrong; {found})"
                else:
                    shown = f"FAIL ({found})"
            polarity = "inverted" if entry["inverted"] else "true"
            trace = "FAIL" if entry["errors"] else "pass"
            clock = str(entry["clock"])
            lines.append(f"{index:>5}  {clock:7}  {entry['length']:>6}  {polarity:8} {trace:6} {shown}")
            for error in entry["errors"]:
                lines.append(f"       chain {index} {error}")
    for fault in report.get("faults", []):
        lines.append(f"fault: {fault}")
    for note in report.get("notes", []):
        lines.append(f"note: {note}")
    if "flops" in report:
        counts = ", ".join(f"{clock} {count}" for clock, count in sorted(report["flops"].items()))
        lines.append(f"scan flops by clock: {counts}")
    steps = (("trace", "trace_seconds"), ("build", "build_seconds"), ("simulation", "run_seconds"))
    timing = [f"{label} {report[key]} s" for label, key in steps if key in report]
    if "cycles" in report:
        timing.append(f"{report['cycles']} shift cycles")
    if timing:
        lines.append("time: " + ", ".join(timing))
    lines.append(f"SCAN {'PASS' if report['passed'] else 'FAIL'} {report['module']}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a level's netlist")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="netlist that defines ntd_lane, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-chain", type=int,
                        help="check a copy in which one SI pin of this chain is moved to the flop's D net")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    level = LEVELS[arguments.level]
    report = {"module": level["module"], "passed": False}
    expected_break = None
    try:
        netlists = netlist_files(arguments)
        report["netlists"] = ", ".join(str(path) for path in netlists)
        if arguments.break_chain is not None:
            design, top, _ = load_design(work, level, netlists)
            chain = trace_chains(design, top, {}).get(arguments.break_chain)
            if chain is None or len(chain["flops"]) < 3:
                raise CheckError(f"chain {arguments.break_chain} has too few flops to break")
            broken = work / f"broken_{netlists[0].name}"
            position = len(chain["flops"]) // 2
            flop, old, new = break_netlist(netlists[0], broken, top, chain, position)
            expected_break = (arguments.break_chain, flop, chain["flops"][position - 1],
                              (chain["length"], chain["inverted"]))
            print(f"broken copy {broken}: {flop} SI moved from {old} to {new}")
            netlists[0] = broken
            report["netlists"] = ", ".join(str(path) for path in netlists)
        report["passed"] = run_check(level, work, netlists, report)
    except CheckError as error:
        report["error"] = str(error)
        report["passed"] = False
    except Exception as error:
        report["error"] = f"the check crashed: {type(error).__name__}: {error}"
        report["passed"] = False
    text = describe(report)
    (work / "scan_report.txt").write_text(text + "\n")
    (work / "scan_report.json").write_text(json.dumps(report, indent=1, default=str) + "\n")
    print(text)

    if expected_break is None:
        return 0 if report["passed"] else 1
    index, flop, previous, intact = expected_break
    entry = report.get("chains", {}).get(index, {})
    traced = any(error.startswith(f"broken after {previous}:") for error in entry.get("errors", []))
    simulation = entry.get("simulation")
    shifted = simulation is not None and simulation["measured"] != intact
    caught = not report["passed"] and "error" not in report and traced and shifted
    wanted = f"delay {intact[0]}, {'inverted' if intact[1] else 'true'}"
    if simulation is None:
        shift = "the simulation did not run"
    elif simulation["measured"] is None:
        shift = "no shift delay reproduces the pattern"
    else:
        measured = simulation["measured"]
        shift = f"the pattern comes out at delay {measured[0]}, {'inverted' if measured[1] else 'true'}"
    if caught:
        print(f"SCAN BAD PASS: chain {index} broken at {flop} was caught by the trace, and in the simulation "
              f"{shift} instead of at {wanted}")
        return 0
    print(f"SCAN BAD FAIL: chain {index} broken at {flop} was not caught by both checks "
          f"(trace {'caught it' if traced else 'missed it'}; {shift}; intact chain {wanted})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
