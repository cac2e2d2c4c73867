#!/usr/bin/env python3
"""Write the statements that load OBS_COUNT into one view of the top, for tests/eco2/saturation_tb.sv.

python3 scripts/eco2_deposit.py --rtl --out FILE
python3 scripts/eco2_deposit.py --netlist NETLIST --model CELLS.v ... --out FILE
"""

import argparse
import re
import sys
from pathlib import Path

SCOPE = "bench.dut"
VALUE = "bench.deposit_value"
WIDTH = 32
RTL_COUNTER = "u_obs_input.obs_count"

COUNTER_FLOP = re.compile(r"^\\u_obs_input\.obs_count\[(\d+)\](\$\S*)?$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MODEL = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)


def fail(message):
    print(f"deposit: {message}", file=sys.stderr)
    sys.exit(1)


def flop_states(paths):
    """For each sequential cell, the register that drives an output pin and whether that pin is the complement."""
    states = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no cell models at {path}")
        for name, _, body in MODEL.findall(Path(path).read_text()):
            registers = set(re.findall(r"^\s*reg\s+(\w+)\s*;", body, re.M))
            outputs = re.findall(r"^\s*output\s+(?:wire\s+)?(\w+)\s*;", body, re.M)
            for pin in outputs:
                match = re.search(rf"^\s*assign\s+{pin}\s*=\s*(\w+)\s*;", body, re.M)
                if match and match.group(1) in registers and "posedge" in body \
                        and re.search(rf"^\s*{match.group(1)}\s*<=", body, re.M):
                    states[name] = (match.group(1), pin.endswith("N"))
                    break
    if not states:
        fail("no flip-flop among the cell models")
    return states


def netlist_loads(netlist, states):
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", netlist.read_text(), flags=re.S)
    flops = {}
    for master, name in INSTANCE.findall(text):
        match = COUNTER_FLOP.match(name)
        if not match:
            continue
        if master not in states:
            fail(f"{name} in {netlist} is a {master}, which holds no state among the models")
        bit = int(match.group(1))
        if bit in flops:
            fail(f"bit {bit} of OBS_COUNT has two flip-flops in {netlist}: {flops[bit][1]} and {name}")
        flops[bit] = (master, name)
    if len(flops) != WIDTH or sorted(flops) != list(range(WIDTH)):
        fail(f"{len(flops)} flip-flops of OBS_COUNT in {netlist}, bits {sorted(flops)}; exactly {WIDTH} expected")

    lines = []
    for bit in range(WIDTH):
        master, name = flops[bit]
        state, inverted = states[master]
        lines.append(f"{SCOPE}.{name} .{state} = {'~' if inverted else ''}{VALUE}[{bit}];")
    masters = sorted({master for master, _ in flops.values()})
    print(f"deposit: {WIDTH} flip-flops of OBS_COUNT in {netlist} ({', '.join(masters)})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()
    if options.rtl == (options.netlist is not None):
        fail("give either --rtl or --netlist")

    # a force and its release leave the value in a variable that always_ff drives
    if options.rtl:
        lines = [f"force {SCOPE}.{RTL_COUNTER} = {VALUE};", f"release {SCOPE}.{RTL_COUNTER};"]
        print(f"deposit: {SCOPE}.{RTL_COUNTER} of the RTL")
    else:
        lines = netlist_loads(options.netlist, flop_states(options.model))
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
