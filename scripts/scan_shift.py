#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TEMPLATES = ROOT / "tests" / "scan"
DEFAULT_NETLIST = "build/mcs/final/mcs.v"
DEFAULT_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

CHAIN_COUNT = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["axi_clk"]
HELD_PORTS = {"clk", "axi_clk", "rst_n", "axi_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"}
RUN_BITS = 64
EXTRA_CYCLES = 256
CORE_PERIOD_NS = 40.0
AXI_PERIOD_NS = 56.0

BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER_CELL = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


class CheckError(Exception):
    """A condition under which the check cannot run."""


class Failure:
    def __init__(self, reason, chain, text):
        self.reason = reason
        self.chain = chain
        self.text = text

    def __str__(self):
        return self.text


class Progress:
    def __init__(self):
        self.start = time.monotonic()

    def elapsed(self):
        return time.monotonic() - self.start

    def say(self, text):
        print(f"scan_shift: [{self.elapsed():6.1f} s] {text}", flush=True)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def constant_bits(literal, text, position):
    literal = literal.replace(" ", "").replace("_", "")
    if "'" not in literal:
        value = int(literal)
        return [(None, str((value >> bit) & 1)) for bit in range(31, -1, -1)]
    width_text, rest = literal.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].lower()
    width = int(width_text) if width_text else 32
    if base == "d" and digits.isdigit():
        binary = bin(int(digits))[2:]
    elif base in "bh":
        size = 1 if base == "b" else 4
        binary = ""
        for digit in digits:
            if digit in "xz?":
                binary += ("x" if digit == "x" else "z") * size
            else:
                binary += format(int(digit, 16), f"0{size}b")
    else:
        raise CheckError(f"unparsed constant {literal} at line {line_of(text, position)}")
    binary = binary[-width:].rjust(width, "0")
    return [(None, bit) for bit in binary]


class Netlist:
    """A flat gate-level netlist with every connection expanded to bits."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.module = None
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instance_names = []
        self.instance_cells = []
        self.instance_pins = []
        self.instance_spans = []
        self.assigns = []
        self.tokens = []
        self.position = 0
        self.tokenize()
        self.parse()

    def tokenize(self):
        text = self.text
        end = 0
        for match in TOKEN.finditer(text):
            if match.start() != end:
                raise CheckError(f"{self.path}: unparsed text at line {line_of(text, end)}: "
                                 f"{text[end:end + 40]!r}")
            end = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start(), match.end()))
        if end != len(text):
            raise CheckError(f"{self.path}: unparsed text at line {line_of(text, end)}: {text[end:end + 40]!r}")

    def error(self, expected):
        if self.position < len(self.tokens):
            kind, value, start, _ = self.tokens[self.position]
            where = f"line {line_of(self.text, start)}, found {value!r}"
        else:
            where = "end of file"
        raise CheckError(f"{self.path}: expected {expected} at {where}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return (None, None, len(self.text), len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.error(repr(value) if value else kind)
        self.position += 1
        return token

    def parse_range(self):
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return msb, lsb

    def parse(self):
        self.take("module")
        self.module = self.take(kind="name")[1]
        self.take("(")
        while self.peek()[1] != ")":
            self.port_order.append(self.take(kind="name")[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        # Read declarations, assignments and cell instances
        while True:
            kind, value, start, _ = self.peek()
            if kind is None:
                self.error("endmodule")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif value == "assign":
                self.parse_assign()
            elif kind == "name":
                self.parse_instance()
            else:
                self.error("a declaration, assign or instance")
        if self.peek()[0] is not None:
            self.error("end of file after the only module")

    def parse_declaration(self):
        keyword = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        span = None
        if self.peek()[1] == "[":
            span = self.parse_range()
        while True:
            name = self.take(kind="name")[1]
            if span is not None:
                self.ranges[name] = span
            if keyword != "wire":
                self.directions[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits_of_name(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def parse_expression(self):
        kind, value, start, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_expression()
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value, self.text, start)
        if kind == "name":
            self.take()
            if self.peek()[1] != "[":
                return self.bits_of_name(value)
            self.take("[")
            msb = int(self.take(kind="number")[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(value, index) for index in range(msb, lsb + step, step)]
        self.error("a net, constant or concatenation")

    def parse_assign(self):
        self.take("assign")
        left = self.parse_expression()
        self.take("=")
        right = self.parse_expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"{self.path}: assign of unequal widths near line {line_of(self.text, self.peek()[2])}")
        self.assigns.append((left, right))

    def parse_instance(self):
        cell = self.take(kind="name")[1]
        name = self.take(kind="name")[1]
        self.take("(")
        pins = {}
        spans = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            bits = []
            if self.peek()[1] != ")":
                first = self.peek()[2]
                bits = self.parse_expression()
                spans[pin] = (first, self.tokens[self.position - 1][3])
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instance_names.append(name)
        self.instance_cells.append(cell)
        self.instance_pins.append(pins)
        self.instance_spans.append(spans)


def read_models(paths):
    """Return the port directions of every module in the model files."""
    models = {}
    module_pattern = re.compile(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", re.S | re.M)
    port_pattern = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*(\w+)")
    for path in paths:
        for match in module_pattern.finditer(Path(path).read_text()):
            body = re.sub(r"//[^\n]*", "", match.group(2))
            models[match.group(1)] = {port: direction for direction, _, port in port_pattern.findall(body)}
    return models


class Design:
    """Nets, drivers and loads of a parsed netlist, for tracing."""

    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.net_of = {}
        self.parent = []
        self.loads = {}
        self.drivers = {}
        self.output_ports = {}
        self.kinds = {}

        # Join the nets that assign statements connect
        for left, right in netlist.assigns:
            for left_bit, right_bit in zip(left, right):
                if left_bit[0] is not None and right_bit[0] is not None:
                    self.join(self.net(left_bit), self.net(right_bit))

        # Record the ports
        for name, direction in netlist.directions.items():
            for bit in netlist.bits_of_name(name):
                net = self.find(self.net(bit))
                if direction == "input":
                    self.drivers[net] = ("port", self.bit_name(bit))
                elif direction == "output":
                    self.output_ports.setdefault(net, []).append(self.bit_name(bit))

        # Record cell drivers and cell loads
        for index, pins in enumerate(netlist.instance_pins):
            ports = models[netlist.instance_cells[index]]
            for pin, bits in pins.items():
                if len(bits) != 1 or bits[0][0] is None:
                    continue
                net = self.find(self.net(bits[0]))
                if ports.get(pin) == "output":
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    @staticmethod
    def bit_name(bit):
        name, index = bit
        return name if index is None else f"{name}[{index}]"

    def net(self, bit):
        if bit not in self.net_of:
            self.net_of[bit] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.net_of[bit]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def pin_net(self, index, pin):
        bits = self.netlist.instance_pins[index].get(pin, [])
        if len(bits) != 1 or bits[0][0] is None:
            return None
        return self.find(self.net(bits[0]))

    def bit_net(self, name, index):
        return self.find(self.net((name, index)))

    def kind(self, index):
        cell = self.netlist.instance_cells[index]
        if cell not in self.kinds:
            ports = self.models[cell]
            if "SCD" in ports and "SCE" in ports and "CLK" in ports:
                self.kinds[cell] = "scan"
            elif "GCLK" in ports:
                self.kinds[cell] = "gate"
            elif BUFFER_CELL.match(cell):
                self.kinds[cell] = "buffer"
            elif INVERTER_CELL.match(cell):
                self.kinds[cell] = "inverter"
            elif ("GATE" in ports or "GATE_N" in ports) and "D" in ports and "Q" in ports:
                self.kinds[cell] = "latch"
            else:
                self.kinds[cell] = "other"
        return self.kinds[cell]

    def describe(self, index):
        return f"{self.netlist.instance_names[index]} ({self.netlist.instance_cells[index]})"


def next_stops(design, starts):
    """Find the scan data inputs and output ports that the given nets reach."""
    stops = []
    seen = set()
    stack = list(starts)
    while stack:
        net, inverted, latches = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.output_ports.get(net, []):
            if port.startswith("scan_out["):
                stops.append(("port", port, inverted, latches))
        for index, pin in design.loads.get(net, []):
            kind = design.kind(index)
            if kind == "scan" and pin == "SCD":
                stops.append(("scan", index, inverted, latches))
            elif kind in ("buffer", "inverter") and pin == "A":
                for output in ("X", "Y"):
                    following = design.pin_net(index, output)
                    if following is not None:
                        stack.append((following, inverted ^ (kind == "inverter"), latches))
            elif kind == "latch" and pin == "D":
                for output, inverting in (("Q", False), ("Q_N", True)):
                    following = design.pin_net(index, output)
                    if following is not None:
                        stack.append((following, inverted ^ inverting, latches + (index,)))
    return stops


def clock_root(design, net, memo):
    """Return the input port that clocks a net, through buffers and clock gates."""
    path = []
    root = None
    for _ in range(64):
        if net in memo:
            root = memo[net]
            break
        path.append(net)
        driver = design.drivers.get(net)
        if driver is None:
            root = "undriven"
            break
        if driver[0] == "port":
            root = driver[1]
            break
        index = driver[0]
        kind = design.kind(index)
        if kind in ("buffer", "inverter"):
            net = design.pin_net(index, "A")
        elif kind == "gate":
            net = design.pin_net(index, "CLK")
        else:
            root = f"cell {design.describe(index)}"
            break
        if net is None:
            root = "undriven"
            break
    else:
        root = "a clock path longer than 64 cells"
    for step in path:
        memo[step] = root
    return root


class Chain:
    def __init__(self, number):
        self.number = number
        self.members = []
        self.latches = []
        self.inverted = False
        self.clock = None
        self.compared = 0
        self.mismatches = 0


def trace_chains(design, progress):
    """Trace every chain from scan_in to scan_out and check its clock."""
    failures = []
    chains = []
    netlist = design.netlist
    for port in ("scan_in", "scan_out"):
        width = len(netlist.bits_of_name(port)) if port in netlist.directions else 0
        if width != CHAIN_COUNT:
            failures.append(Failure("count", None, f"{port} has {width} bits, {CHAIN_COUNT} chains are required"))
    if failures:
        return chains, failures

    owner = {}
    memo = {}
    for number in range(CHAIN_COUNT):
        chain = Chain(number)
        chains.append(chain)
        starts = [(design.bit_net("scan_in", number), False, ())]
        where = f"scan_in[{number}]"

        # Follow the scan data from flop to flop
        while True:
            stops = next_stops(design, starts)
            if not stops:
                failures.append(Failure("trace", number, f"chain {number} stops after {where}: "
                                        "no scan data input or scan_out is reached"))
                break
            if len(stops) > 1:
                names = ", ".join(stop[1] if stop[0] == "port" else netlist.instance_names[stop[1]]
                                  for stop in stops[:4])
                failures.append(Failure("trace", number, f"chain {number} forks after {where} into {names}"))
                break
            kind, target, inverted, latches = stops[0]
            chain.latches += list(latches)
            if kind == "port":
                if target != f"scan_out[{number}]":
                    failures.append(Failure("trace", number, f"chain {number} ends at {target}"))
                else:
                    chain.inverted = inverted
                break
            if target in owner:
                failures.append(Failure("trace", number, f"chain {number} reaches "
                                        f"{design.describe(target)} a second time, "
                                        f"already on chain {owner[target]}"))
                break
            owner[target] = number
            chain.members.append(target)
            where = netlist.instance_names[target]
            starts = []
            for output, inverting in (("Q", False), ("Q_N", True)):
                net = design.pin_net(target, output)
                if net is not None:
                    starts.append((net, inverted ^ inverting, ()))

        # Check that one clock drives the whole chain
        roots = {}
        for index in chain.members:
            clock = design.pin_net(index, "CLK")
            root = "undriven" if clock is None else clock_root(design, clock, memo)
            roots.setdefault(root, index)
        if len(roots) == 1:
            chain.clock = next(iter(roots))
        elif roots:
            chain.clock = "mixed"
        if chain.members and chain.clock != CHAIN_CLOCKS[number]:
            found = ", ".join(f"{root} ({netlist.instance_names[index]})" for root, index in roots.items())
            failures.append(Failure("clock", number, f"chain {number} must be clocked by "
                                    f"{CHAIN_CLOCKS[number]}, found {found}"))
        if not chain.members:
            failures.append(Failure("trace", number, f"chain {number} holds no scan flop"))
        progress.say(f"traced chain {number}: {len(chain.members)} flops, {len(chain.latches)} latches, "
                     f"clock {chain.clock}")

    # Check that every scan flop lies on a chain
    orphans = [index for index in range(len(netlist.instance_names))
               if design.kind(index) == "scan" and index not in owner]
    if orphans:
        examples = ", ".join(netlist.instance_names[index] for index in orphans[:3])
        failures.append(Failure("orphan", None, f"{len(orphans)} scan flops lie on no chain, "
                                f"for example {examples}"))
    return chains, failures


def chain_pattern(number, cycles, seed):
    """Runs of ones and zeros, then pseudo-random bits."""
    generator = random.Random(f"scan-{seed}-{number}")
    bits = [1] * RUN_BITS + [0] * RUN_BITS
    bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
    return bits


def run_tool(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}:\n  "
                         + "\n  ".join(tail))


def read_seen(path, cycles, width):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if len(line) != width or set(line) - {"0", "1"}:
            raise CheckError(f"{path}: unreadable value {line!r}")
        values.append(line)
    if len(values) != cycles:
        raise CheckError(f"{path}: {len(values)} values, {cycles} expected")
    return values


def simulate(netlist, chains, cell_models, out, seed, jobs, progress):
    """Build the testbench on the netlist, shift every chain and compare."""
    failures = []
    verilator = shutil.which("verilator")
    if verilator is None:
        raise CheckError("verilator not found")

    # Write the tie-offs of every other input
    missing = [port for port in HELD_PORTS if port not in netlist.directions]
    if missing:
        raise CheckError(f"{netlist.path}: missing ports {', '.join(sorted(missing))}")
    ties = [f"    .{port}('0),\n" for port in netlist.port_order
            if netlist.directions.get(port) == "input" and port not in HELD_PORTS]
    (out / "scan_ties.svh").write_text("".join(ties))

    # Write the patterns
    core_cycles = max(len(chain.members) for chain in chains[:7]) + EXTRA_CYCLES
    axi_cycles = len(chains[7].members) + EXTRA_CYCLES
    patterns = []
    for chain in chains:
        cycles = axi_cycles if chain.number == 7 else core_cycles
        patterns.append(chain_pattern(chain.number, cycles, seed))
    core_lines = ["".join(str(patterns[number][cycle]) for number in range(6, -1, -1)) + "\n"
                  for cycle in range(core_cycles)]
    (out / "core_pattern.mem").write_text("".join(core_lines))
    (out / "axi_pattern.mem").write_text("".join(f"{bit}\n" for bit in patterns[7]))

    # Build the testbench
    progress.say(f"building the testbench with Verilator ({jobs} jobs)")
    objects = out / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = [verilator, "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               f"-GCORE_CYCLES={core_cycles}", f"-GAXI_CYCLES={axi_cycles}",
               f"-GCORE_PERIOD={CORE_PERIOD_NS}", f"-GAXI_PERIOD={AXI_PERIOD_NS}",
               f"-I{out}", "-Mdir", str(objects)]
    command += [str(path) for path in cell_models]
    command += [str(Path(netlist.path).resolve()), str(TEMPLATES / "scan_shift_tb.sv")]
    run_tool(command, out / "verilator.log", timeout=900)

    # Shift every chain
    progress.say(f"shifting {core_cycles} cycles of clk at {CORE_PERIOD_NS:g} ns and "
                 f"{axi_cycles} cycles of axi_clk at {AXI_PERIOD_NS:g} ns, from separate testbench clocks")
    for name in ("core_seen.mem", "axi_seen.mem"):
        (out / name).unlink(missing_ok=True)
    command = [str(objects / "Vscan_shift_tb"), f"+core_pattern={out / 'core_pattern.mem'}",
               f"+axi_pattern={out / 'axi_pattern.mem'}", f"+core_seen={out / 'core_seen.mem'}",
               f"+axi_seen={out / 'axi_seen.mem'}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    run_tool(command, out / "simulation.log", timeout=300)
    log = (out / "simulation.log").read_text()
    for line in log.splitlines():
        if line.startswith("scan_shift_tb:"):
            progress.say(line)
    if "scan_shift_tb: done" not in log:
        raise CheckError(f"the testbench did not finish, see {out / 'simulation.log'}")

    # Compare each scan_out bit after the chain's latency
    core_seen = read_seen(out / "core_seen.mem", core_cycles, 7)
    axi_seen = read_seen(out / "axi_seen.mem", axi_cycles, 1)
    for chain in chains:
        if chain.number == 7:
            seen = [int(value) for value in axi_seen]
        else:
            seen = [int(value[6 - chain.number]) for value in core_seen]
        pattern = patterns[chain.number]
        latency = len(chain.members)
        first_misses = []
        for cycle in range(latency, len(pattern)):
            expected = pattern[cycle - latency] ^ chain.inverted
            chain.compared += 1
            if seen[cycle] != expected:
                chain.mismatches += 1
                if len(first_misses) < 3:
                    first_misses.append(f"cycle {cycle} expected {expected} saw {seen[cycle]}")
        if chain.mismatches:
            failures.append(Failure("mismatch", chain.number, f"chain {chain.number}: {chain.mismatches} of "
                                    f"{chain.compared} bits differ ({'; '.join(first_misses)})"))
    return failures


def load_netlist(path, models, out, progress):
    """Parse a netlist, check its cells and pins, and add the physical-only cells to the models."""
    progress.say(f"reading {path}")
    netlist = Netlist(path)
    cells = sorted(set(netlist.instance_cells))
    progress.say(f"parsed module {netlist.module}: {len(netlist.instance_names)} instances of {len(cells)} cells")

    # Model the physical-only cells, which have no pins
    physical = []
    for cell in cells:
        if cell in models:
            continue
        connected = [index for index, name in enumerate(netlist.instance_cells)
                     if name == cell and netlist.instance_pins[index]]
        if connected:
            raise CheckError(f"no model for cell {cell}, used with pins by {netlist.instance_names[connected[0]]}")
        physical.append(cell)
    models = dict(models, **{cell: {} for cell in physical})
    (out / "physical_cells.v").write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical))

    # Check every pin against its model
    for index, pins in enumerate(netlist.instance_pins):
        ports = models[netlist.instance_cells[index]]
        for pin in pins:
            if pin not in ports:
                raise CheckError(f"{netlist.instance_names[index]}: cell {netlist.instance_cells[index]} "
                                 f"has no pin {pin}")
    return netlist, models


def report(chains, failures, out):
    lines = ["chain  clock    flops  latches  inverted  bits compared  mismatches"]
    for chain in chains:
        lines.append(f"{chain.number:<6} {str(chain.clock):<8} {len(chain.members):>5}  {len(chain.latches):>7}  "
                     f"{'yes' if chain.inverted else 'no':<8}  {chain.compared:>13}  {chain.mismatches:>10}")
    for failure in failures:
        lines.append(f"failure: {failure}")
    text = "\n".join(lines) + "\n"
    (out / "scan_shift.rpt").write_text(text)
    print(text, end="", flush=True)


def build_models(out, liberty, progress):
    """Write functional models of the kit's cells from Liberty."""
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CheckError("yosys not found")
    if not Path(liberty).is_file():
        raise CheckError(f"missing Liberty file {liberty}")
    progress.say(f"writing cell models from {liberty}")
    cells = out / "liberty_cells.v"

    # Leave out the clock gates, which have no function in Liberty and are modelled by hand
    run_tool([yosys, "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
             out / "yosys.log", timeout=300)
    cell_models = [cells, TEMPLATES / "scan_cells.v"]
    for path in cell_models:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")
    return cell_models


def break_netlist(netlist, chains, chain_number, pin, out, progress):
    """Write a copy of the netlist with one pin of a chain's middle flop tied."""
    chain = chains[chain_number]
    position = len(chain.members) // 2
    target = chain.members[position]
    start, end = netlist.instance_spans[target][pin]
    value = "1'b0" if pin == "SCE" else "1'b1"
    broken = out / "broken.v"
    broken.write_text(netlist.text[:start] + value + netlist.text[end:])
    progress.say(f"tied {pin} of {netlist.instance_names[target]}, flop {position + 1} of "
                 f"chain {chain_number}, to {value} in {broken}")
    return broken


def judge_bad(kind, chain_number, failures, progress):
    """Pass only when the broken chain alone failed, in the way that its break must show."""
    expected = {"sce": {("mismatch", chain_number)},
                "scd": {("trace", chain_number), ("orphan", None)}}[kind]
    found = {(failure.reason, failure.chain) for failure in failures}
    wording = {"count": "a wrong chain count", "trace": "a broken trace", "clock": "a wrong clock",
               "orphan": "scan flops on no chain", "mismatch": "mismatches"}
    described = " and ".join(wording[reason] + (f" on chain {chain}" if chain is not None else "")
                             for reason, chain in sorted(found, key=str)) or "no failure"
    if found == expected:
        print(f"SCAN SHIFT BAD PASS: the broken netlist failed with {described}, as expected "
              f"({progress.elapsed():.1f} s)", flush=True)
        return 0
    print(f"SCAN SHIFT BAD FAIL: the broken netlist gave {described} ({progress.elapsed():.1f} s)", flush=True)
    return 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", default=DEFAULT_NETLIST, help=f"gate-level netlist (default {DEFAULT_NETLIST})")
    parser.add_argument("--out", help="work folder (default build/scanshift/run, or bad_KIND with --break)")
    parser.add_argument("--liberty", help="Liberty file of the cells (default the kit's typical corner)")
    parser.add_argument("--break", dest="break_kind", choices=["sce", "scd"],
                        help="tie one pin of a flop in a copy of the netlist and expect the check to fail")
    parser.add_argument("--chain", type=int, default=3, help="chain to break (default 3)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern and the initial state")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs (default 2)")
    args = parser.parse_args()
    progress = Progress()

    out = Path(args.out) if args.out else ROOT / "build" / "scanshift" / (
        f"bad_{args.break_kind}" if args.break_kind else "run")
    out = out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist).resolve()
    chains = []
    failures = []

    try:
        # Find the inputs
        if args.liberty:
            liberty = args.liberty
        else:
            pdk_root = os.environ.get("PDK_ROOT")
            if not pdk_root:
                raise CheckError("PDK_ROOT is not set")
            liberty = str(Path(pdk_root) / DEFAULT_LIBERTY)
        if not netlist_path.is_file():
            raise CheckError(f"missing netlist {netlist_path}")
        if not 0 <= args.chain < CHAIN_COUNT:
            raise CheckError(f"--chain must lie between 0 and {CHAIN_COUNT - 1}")
        cell_models = build_models(out, liberty, progress)
        models = read_models(cell_models)

        # Break a copy of a netlist that traces cleanly
        if args.break_kind:
            netlist, cell_ports = load_netlist(str(netlist_path), models, out, progress)
            chains, failures = trace_chains(Design(netlist, cell_ports), progress)
            if failures:
                raise CheckError("the netlist to break does not trace cleanly: " + "; ".join(map(str, failures)))
            netlist_path = break_netlist(netlist, chains, args.chain, args.break_kind.upper(), out, progress)
            del netlist

        # Trace and shift
        netlist, cell_ports = load_netlist(str(netlist_path), models, out, progress)
        chains, failures = trace_chains(Design(netlist, cell_ports), progress)
        if not failures:
            failures = simulate(netlist, chains, cell_models + [out / "physical_cells.v"], out,
                                args.seed, args.jobs, progress)
    except CheckError as error:
        print(f"scan_shift: {error}", flush=True)
        print(f"SCAN SHIFT FAIL: the check could not run ({progress.elapsed():.1f} s)", flush=True)
        return 1

    report(chains, failures, out)
    if args.break_kind:
        return judge_bad(args.break_kind, args.chain, failures, progress)
    if failures:
        print(f"SCAN SHIFT FAIL: {len(failures)} of the checks failed ({progress.elapsed():.1f} s)", flush=True)
        return 1
    flops = sum(len(chain.members) for chain in chains)
    compared = sum(chain.compared for chain in chains)
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {flops} scan flops, {compared} bits compared, "
          f"no mismatch ({progress.elapsed():.1f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
