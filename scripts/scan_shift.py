#!/usr/bin/env python3
"""Build the bench that shifts a known pattern through every scan chain of a level's placed netlist."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS_PER_LEVEL = 4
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
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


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


def band_lengths(registers):
    # the same cut into equal bands as the stitch makes
    return [(chain + 1) * registers // CHAINS_PER_LEVEL - chain * registers // CHAINS_PER_LEVEL
            for chain in range(CHAINS_PER_LEVEL)]


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist at {path}")
    text = path.read_text()
    modules = MODULE.findall(text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, one expected")
    return modules[0], len(SCAN_CELL.findall(text))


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


def setup_package(lengths, registers, owners):
    listed = ", ".join(str(length) for length in lengths)
    names = ", ".join(f'"{name}"' for name in owners)
    return f"""package scan_setup;
  localparam int CHAINS = {len(lengths)};
  localparam int LENGTHS [CHAINS] = '{{{listed}}};
  localparam int LONGEST = {max(lengths)};
  localparam int SCAN_REGISTERS = {registers};
  localparam string OWNERS [CHAINS] = '{{{names}}};
endpackage
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["scatter_tile", "point_engine", "bushlark_scu"])
    parser.add_argument("--revision", default="base")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="another netlist for a level, such as a copy with a fault")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of the cells and macros")
    parser.add_argument("--out", help="build folder")
    parser.add_argument("--verilator", action="store_true", help="also build and run the bench in Verilator")
    parser.add_argument("--threads", type=int, default=4, help="Verilator's build jobs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each Verilator step")
    parser.add_argument("--seed", type=int, default=1, help="Verilator's seed for the start state")
    args = parser.parse_args()

    out = Path(args.out).resolve() if args.out else ROOT / "build" / "netsim" / "scan" / args.level
    out.mkdir(parents=True, exist_ok=True)

    # netlists of the level and, for the top, of its partitions
    netlists = {level: ROOT / "build" / level / args.revision / "place" / "place.v"
                for level in [args.level] + (PARTITIONS if args.level == "bushlark_scu" else [])}
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if level not in netlists:
            fail(f"--netlist {entry} names no level of this run")
        netlists[level] = Path(path).resolve()

    counts = {}
    for level, path in netlists.items():
        module, count = read_netlist(path)
        if module != level:
            fail(f"{path} holds module {module}, not {level}")
        counts[level] = count
        print(f"netlist {path}: {count} scan registers", flush=True)

    if args.level == "bushlark_scu":
        lengths = []
        owners = []
        for instance, level, first in TOP_CHAINS:
            assert len(lengths) == first
            for chain, length in enumerate(band_lengths(counts[level])):
                lengths.append(length)
                owners.append(f"{instance or 'top'} chain {chain}")
        registers = counts["bushlark_scu"] + counts["point_engine"] + 4 * counts["scatter_tile"]
    else:
        lengths = band_lengths(counts[args.level])
        owners = [f"chain {chain}" for chain in range(CHAINS_PER_LEVEL)]
        registers = counts[args.level]
    if min(lengths) < 1:
        fail(f"a chain would be empty: {lengths}")

    for model in args.model:
        if not Path(model).is_file():
            fail(f"no model at {model}")

    (out / "scan_dut.v").write_text(wrapper(args.level, len(lengths)))
    (out / "scan_setup.sv").write_text(setup_package(lengths, registers, owners))

    # The file list serves any simulator that takes -f. --verilator also builds and runs the bench there,
    # as the sign-off command would.
    sources = [out / "scan_setup.sv"] + [Path(model).resolve() for model in args.model]
    sources += list(netlists.values()) + [out / "scan_dut.v", ROOT / "tests" / "scan" / "scan_shift_tb.sv"]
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
