#!/usr/bin/env python3
"""Trace every scan chain of a level's routed netlist and build the bench that shifts a known pattern through them."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["scatter_tile", "point_engine", "bushlark_scu"]
PARTITIONS = ["point_engine", "scatter_tile"]

# first scan port bit of each level at the top
TOP_CHAINS = [
    ("", "bushlark_scu", 0),
    ("u_point_engine", "point_engine", 4),
    ("u_tile0", "scatter_tile", 8),
    ("u_tile1", "scatter_tile", 12),
    ("u_tile2", "scatter_tile", 16),
    ("u_tile3", "scatter_tile", 20),
]

SCAN_CELL = re.compile(r"^\s*(SDFH\w+)\s+\S+\s*\(", re.M)
SCAN_MASTER = re.compile(r"SDFH\w+$")
# scan cell outputs, and whether a stage inverts from SI to them
SCAN_OUTPUTS = {"QN": True, "Q": False}
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
EMPTY_INSTANCE = re.compile(r"\s*\S+\s+\S+\s*\(\s*\)\s*$")
MODEL = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)


def fail(message):
    print(f"SCAN FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


class Cells:
    """Buffers, inverters and scan cells, as their models define them."""

    def __init__(self, paths):
        self.links = {}
        self.scan = {}
        for path in paths:
            for name, _, body in MODEL.findall(Path(path).read_text()):
                self.classify(name, body)
        if not self.links:
            fail("no buffer or inverter among the models")
        if not self.scan:
            fail("no SDFH scan cell among the models")

    def classify(self, name, body):
        inputs = re.findall(r"^\s*input\s+(?:wire\s+)?(\w+)\s*;", body, re.M)
        outputs = re.findall(r"^\s*output\s+(?:wire\s+)?(\w+)\s*;", body, re.M)
        if SCAN_MASTER.match(name):
            found = [pin for pin in outputs if pin in SCAN_OUTPUTS]
            if "SI" not in inputs or len(found) != 1:
                fail(f"scan cell {name} has no SI input or no single output among {sorted(SCAN_OUTPUTS)}")
            self.scan[name] = (found[0], SCAN_OUTPUTS[found[0]])
            return
        if len(inputs) != 1 or len(outputs) != 1 or re.search(r"\b(always|reg|initial)\b|\[", body):
            return

        # a buffer or inverter has nothing but assigns of a wire or its complement
        statements = [text.strip() for text in body.split(";") if text.strip()]
        sources = {}
        for statement in statements:
            if re.match(r"(input|output|wire)\s", statement):
                continue
            match = re.fullmatch(r"assign\s+(\w+)\s*=\s*(~?)\s*(\w+)", statement)
            if not match:
                return
            sources[match.group(1)] = (match.group(3), match.group(2) == "~")
        signal, inverts = outputs[0], False
        for _ in range(len(sources) + 1):
            if signal == inputs[0]:
                self.links[name] = (inputs[0], outputs[0], inverts)
                return
            if signal not in sources:
                return
            signal, complement = sources[signal]
            inverts ^= complement


class Netlist:
    """One module of a structural netlist, as write_verilog gives it."""

    def __init__(self, path):
        if not path.is_file():
            fail(f"no netlist at {path}")
        self.path = path
        text = path.read_text()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, one expected")
        self.name = modules[0]
        self.scan_count = len(SCAN_CELL.findall(text))
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self.physical = 0

        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        for statement in text.split(";"):
            if EMPTY_INSTANCE.match(statement):
                self.physical += 1
                continue
            tokens = TOKEN.findall(statement)
            if tokens and tokens[0] == "endmodule":
                tokens = tokens[1:]
            if not tokens:
                continue
            if tokens[0] == "module":
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                self.assign(tokens)
            else:
                self.instance(tokens)

    def bad(self, tokens):
        fail(f"{self.path}: cannot read the statement {' '.join(tokens[:12])} ...")

    def declare(self, tokens):
        position = 1
        if tokens[position] in ("wire", "reg"):
            position += 1
        indices = None
        if tokens[position] == "[":
            if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                self.bad(tokens)
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if high >= low else 1
            indices = list(range(high, low + step, step))
            position += 5
        for name in tokens[position:]:
            if name == ",":
                continue
            name = name.lstrip("\\")
            bits = [f"{name}[{index}]" for index in indices] if indices is not None else [name]
            if indices is not None:
                self.buses[name] = bits
            if tokens[0] != "wire":
                self.ports[name] = (tokens[0], bits)

    def expression(self, tokens, position):
        # bits of an expression, most significant first, with constants as None
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                bits += part
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            width = token.split("'")[0]
            return [None] * (int(width) if width else 1), position + 1
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            self.bad(tokens)
        name = token[1:] if token.startswith("\\") else token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == "]":
                return [f"{name}[{tokens[position + 1]}]"], position + 3
            if tokens[position + 2] == ":" and tokens[position + 4] == "]":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
            self.bad(tokens)
        return list(self.buses.get(name, [name])), position

    def assign(self, tokens):
        left, position = self.expression(tokens, 1)
        if tokens[position] != "=":
            self.bad(tokens)
        right, position = self.expression(tokens, position + 1)
        if len(left) != len(right) or position != len(tokens):
            self.bad(tokens)
        self.assigns += [(target, source) for target, source in zip(left, right) if source is not None]

    def instance(self, tokens):
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            self.bad(tokens)
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != "." or tokens[position + 2] != "(":
                self.bad(tokens)
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                bits = []
            else:
                bits, position = self.expression(tokens, position)
            if tokens[position] != ")":
                self.bad(tokens)
            pins[pin] = bits
            position += 1
            if tokens[position] == ",":
                position += 1
        self.instances[name] = (master, pins)


class Chain:
    def __init__(self, level, index, start):
        self.level = level
        self.index = index
        self.start = start
        self.end = None
        self.registers = 0
        self.inverted = False
        self.buffers = 0
        self.inverters = 0
        self.partitions = []

    def name(self):
        return f"{self.level} chain {self.index}"


def scan_bits(netlist, port):
    if port not in netlist.ports:
        fail(f"{netlist.path} has no port {port}")
    return list(reversed(netlist.ports[port][1]))


def trace(netlist, cells, partitions):
    """Each chain of the netlist, from its scan_in bit to its scan_out bit."""
    # every load that a chain can take: a buffer or inverter input, a scan input, a partition's scan_in bit
    loads = defaultdict(list)
    registers = []
    partition_pins = {}
    for name, (master, pins) in netlist.instances.items():
        if master in cells.links:
            source, target, inverts = cells.links[master]
            if (pins.get(source) or [None])[0] and (pins.get(target) or [None])[0]:
                loads[pins[source][0]].append(("link", pins[target][0], inverts, True))
        elif master in cells.scan:
            registers.append(name)
            output, inverts = cells.scan[master]
            if (pins.get("SI") or [None])[0] and (pins.get(output) or [None])[0]:
                loads[pins["SI"][0]].append(("register", name, pins[output][0], inverts))
        elif master in partitions:
            inner, _ = partitions[master]
            bits = {}
            for pin, connected in pins.items():
                declared = inner.ports.get(pin, (None, []))[1]
                if len(declared) != len(connected):
                    fail(f"{netlist.path}: pin {pin} of {name} has {len(connected)} bits, {master} declares "
                         f"{len(declared)}")
                bits.update(zip(declared, connected))
            partition_pins[name] = bits
            for bit in scan_bits(inner, "scan_in"):
                if bits.get(bit):
                    loads[bits[bit]].append(("partition", name, bit))
    for target, source in netlist.assigns:
        loads[source].append(("link", target, False, False))
    scan_out = set(scan_bits(netlist, "scan_out"))

    def follow(net):
        ends = []
        seen = set()
        stack = [(net, False, 0, 0)]
        while stack:
            net, inverted, buffers, inverters = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_out:
                ends.append((("port", net), inverted, buffers, inverters))
            for load in loads.get(net, ()):
                if load[0] == "link":
                    cell = load[3]
                    stack.append((load[1], inverted ^ load[2], buffers + (cell and not load[2]),
                                  inverters + (cell and load[2])))
                else:
                    ends.append((load, inverted, buffers, inverters))
        return ends

    def describe(end):
        if end[0] == "port":
            return end[1]
        if end[0] == "register":
            return f"register {end[1]}"
        return f"{end[1]} {end[2]}"

    owners = {}
    chains = []
    for index, start in enumerate(scan_bits(netlist, "scan_in")):
        chain = Chain(netlist.name, index, start)
        net = start
        while chain.end is None:
            ends = follow(net)
            if not ends:
                fail(f"{chain.name()} stops at net {net} after {chain.registers} registers, which reaches no scan "
                     f"input and no scan_out bit through buffers and inverters")
            if len(ends) > 1:
                fail(f"{chain.name()} forks at net {net} after {chain.registers} registers, to "
                     f"{', '.join(describe(end[0]) for end in ends[:4])}")
            end, inverted, buffers, inverters = ends[0]
            chain.inverted ^= inverted
            chain.buffers += buffers
            chain.inverters += inverters
            if end[0] == "port":
                chain.end = end[1]
                break
            key = end[1] if end[0] == "register" else f"{end[1]} {end[2]}"
            if key in owners:
                fail(f"{describe(end)} is on {owners[key].name()} and on {chain.name()}")
            owners[key] = chain
            if end[0] == "register":
                chain.registers += 1
                chain.inverted ^= end[3]
                net = end[2]
            else:
                inner = partitions[netlist.instances[end[1]][0]][1][end[2]]
                chain.registers += inner.registers
                chain.inverted ^= inner.inverted
                chain.partitions.append((end[1], inner))
                net = partition_pins[end[1]].get(inner.end)
                if not net:
                    fail(f"{chain.name()} leaves {end[1]} at {inner.end}, which is not connected")
        if chain.end != start.replace("scan_in", "scan_out"):
            fail(f"{chain.name()} runs from {start} to {chain.end}")
        chains.append(chain)

    stray = [name for name in registers if name not in owners]
    if stray:
        fail(f"{netlist.name}: {len(stray)} scan registers are on no chain, among them {', '.join(stray[:4])}")
    return {chain.start: chain for chain in chains}


def wrapper(level, chains):
    # Functional inputs are left open. ctrl_clk is held low, so the control registers shift only if the
    # clock mux passes clk in test mode.
    ports = {"clk": "clk", "rst_n": "1'b1", "test_mode": "test_mode", "scan_en": "scan_en",
             "scan_in": "scan_in", "scan_out": "scan_out"}
    if level == "bushlark_scu":
        ports.update({"ctrl_clk": "1'b0", "ctrl_rst_n": "1'b1"})
    connections = ",\n".join(f"    .{port}({value})" for port, value in ports.items())
    return f"""module scan_dut (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [{chains - 1}:0] scan_in,
  output logic [{chains - 1}:0] scan_out
);

  {level} u_level (
{connections}
  );

endmodule
"""


def setup_package(lengths, inverted, registers, owners):
    listed = ", ".join(str(length) for length in lengths)
    inversions = ", ".join(f"1'b{int(value)}" for value in inverted)
    names = ", ".join(f'"{name}"' for name in owners)
    return f"""package scan_setup;
  localparam int CHAINS = {len(lengths)};
  localparam int LENGTHS [CHAINS] = '{{{listed}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};
  localparam int LONGEST = {max(lengths)};
  localparam int SCAN_REGISTERS = {registers};
  localparam string OWNERS [CHAINS] = '{{{names}}};
endpackage
"""


def report(chain):
    through = "".join(f" through {instance} chain {inner.index}" for instance, inner in chain.partitions)
    print(f"trace {chain.name()}: {chain.start} to {chain.end}{through}, {chain.registers} registers, "
          f"{chain.buffers} buffers and {chain.inverters} inverters on the links, "
          f"{'inverted' if chain.inverted else 'not inverted'}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--revision", default="base")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="the netlist of a level, such as another revision's or a copy with a fault")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of the cells and macros")
    parser.add_argument("--out", help="build folder")
    parser.add_argument("--verilator", action="store_true", help="also build and run the bench in Verilator")
    parser.add_argument("--threads", type=int, default=4, help="Verilator's build jobs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each Verilator step")
    parser.add_argument("--seed", type=int, default=1, help="Verilator's seed for the start state")
    args = parser.parse_args()

    out = Path(args.out).resolve() if args.out else ROOT / "build" / "netsim" / "scan" / args.level
    out.mkdir(parents=True, exist_ok=True)

    # Netlists of the level and, for the top, of its partitions. A netlist given for a level outside the
    # run is left out.
    used = [args.level] + (PARTITIONS if args.level == "bushlark_scu" else [])
    paths = {level: ROOT / "build" / level / args.revision / "final" / "final.v" for level in used}
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            fail(f"--netlist {entry} names no level")
        if level in paths:
            paths[level] = Path(path).resolve()

    for model in args.model:
        if not Path(model).is_file():
            fail(f"no model at {model}")
    cells = Cells(args.model)

    # partitions first, since the top's trace goes through their chains
    traced = {}
    for level in reversed(used):
        netlist = Netlist(paths[level])
        if netlist.name != level:
            fail(f"{netlist.path} holds module {netlist.name}, not {level}")
        chains = trace(netlist, cells, {name: traced[name] for name in PARTITIONS if name in traced})
        traced[level] = (netlist, chains)
        print(f"netlist {netlist.path}: {netlist.scan_count} scan registers, {len(chains)} chains traced, "
              f"{netlist.physical} cells without pins", flush=True)
        for chain in chains.values():
            report(chain)

    netlist, chains = traced[args.level]
    chains = list(chains.values())
    registers = netlist.scan_count
    if args.level == "bushlark_scu":
        # the top's ports that each level's chains take
        for position, (instance, level, first) in enumerate(TOP_CHAINS):
            last = TOP_CHAINS[position + 1][2] if position + 1 < len(TOP_CHAINS) else len(chains)
            if instance:
                if netlist.instances.get(instance, (None,))[0] != level:
                    fail(f"the top has no instance {instance} of {level}")
                registers += traced[level][0].scan_count
            for chain in chains[first:last]:
                passed = [(name, inner.index) for name, inner in chain.partitions]
                expected = [(instance, chain.index - first)] if instance else []
                if passed != expected:
                    fail(f"{chain.name()} passes through {passed or 'no partition'}, expected {expected or 'none'}")
        owners = [f"{chain.partitions[0][0]} chain {chain.partitions[0][1].index}" if chain.partitions
                  else f"top chain {chain.index}" for chain in chains]
    else:
        owners = [f"chain {chain.index}" for chain in chains]
    lengths = [chain.registers for chain in chains]
    if sum(lengths) != registers:
        fail(f"the traced chains hold {sum(lengths)} registers, the netlists {registers}")
    if min(lengths) < 1:
        fail(f"a chain is empty: {lengths}")

    (out / "scan_dut.v").write_text(wrapper(args.level, len(lengths)))
    (out / "scan_setup.sv").write_text(setup_package(lengths, [chain.inverted for chain in chains], registers,
                                                     owners))

    # The file list serves any simulator that takes -f. --verilator also builds and runs the bench there,
    # as the sign-off command would.
    sources = [out / "scan_setup.sv"] + [Path(model).resolve() for model in args.model]
    sources += [paths[level] for level in used] + [out / "scan_dut.v", ROOT / "tests" / "scan" / "scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{source}\n" for source in sources))
    print(f"bench files in {out / 'files.f'}", flush=True)
    if not args.verilator:
        return

    objects = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
               "--Mdir", str(objects), "-o", "scan_sim", "-f", str(out / "files.f")]
    print(f"building the bench in {objects}", flush=True)
    status = run(command, out / "build.log", args.timeout, cwd=out)
    if status is None:
        fail(f"the bench build timed out after {args.timeout} s")
    if status != 0:
        fail(f"the bench did not build (exit {status}, see {out / 'build.log'})")

    log = out / "shift.log"
    status = run([str(objects / "scan_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                 log, args.timeout, cwd=out)
    text = log.read_text()
    print("".join(line for line in text.splitlines(True) if not line.startswith("- ")), end="", flush=True)
    if status is None:
        fail(f"the shift timed out after {args.timeout} s")
    if status != 0 or not re.search(r"^SCAN PASS", text, re.M) or re.search(r"^SCAN FAIL", text, re.M):
        sys.exit(1)

if __name__ == "__main__":
    main()
