#!/usr/bin/env python3
"""Splice the wiring of the nets that an ECO routed in a scratch design into the patched DEF.

Each listed net keeps its entry of the patched DEF, which gives its pins, and takes its ROUTED statements from
the scratch DEF. Every other line of the patched DEF is copied as it is. Vias that the scratch wiring uses and the
patched DEF does not define are added to its VIAS section."""

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\s*-\s+(\S+)")
ROUTING = re.compile(r"^\s*\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


def fail(message):
    sys.exit(f"def_splice: {message}")


def sections(lines):
    """Line ranges of the sections that hold entries, by name: (first entry line, END line)."""
    found = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS)\s+\d+\s*;", line)
        if match:
            start = number
        match = re.match(r"^END\s+(VIAS|NETS|SPECIALNETS)\s*$", line)
        if match:
            found[match.group(1)] = (start + 1, number)
    return found


def entries(lines, span):
    """Entries of a section as name -> (first line, last line + 1)."""
    result = {}
    number, end = span
    while number < end:
        match = ENTRY.match(lines[number])
        if not match:
            fail(f"line {number + 1} starts no entry: {lines[number].strip()[:80]}")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                fail(f"entry {match.group(1)} has no end")
        number += 1
        result[match.group(1)] = (first, number)
    return result


def split_entry(block):
    """Header lines (pins and properties) and routing lines of a net entry, without the closing ';'."""
    text = block[-1].rstrip()
    block = block[:-1] + [text[:-1].rstrip() + "\n" if text[:-1].strip() else ""]
    block = [line for line in block if line]
    for index, line in enumerate(block):
        if ROUTING.match(line):
            return block[:index], block[index:]
    return block, []


def pins(header):
    text = " ".join(line.strip() for line in header)
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]))


def vias_used(routing):
    used = set()
    for line in routing:
        # a via follows the point where it stands: ( x y ) NAME
        for name in re.findall(r"\)\s+([A-Za-z_][^\s()]*)", line):
            if name not in ("RECT", "VIRTUAL", "MASK", "NEW"):
                used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", type=Path, help="the patched DEF, whose touched nets have no wiring")
    parser.add_argument("routed", type=Path, help="the scratch DEF, in which the touched nets are routed")
    parser.add_argument("nets", type=Path, help="the touched nets, one a line")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF, for its vias")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    names = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
    if not names:
        fail(f"{args.nets} names no net")
    patched = args.patched.read_text().splitlines(keepends=True)
    routed = args.routed.read_text().splitlines(keepends=True)
    patched_sections = sections(patched)
    routed_sections = sections(routed)
    for name in ("VIAS", "NETS"):
        if name not in patched_sections or name not in routed_sections:
            fail(f"no {name} section in both DEFs")
    patched_nets = entries(patched, patched_sections["NETS"])
    routed_nets = entries(routed, routed_sections["NETS"])
    patched_vias = entries(patched, patched_sections["VIAS"])
    routed_vias = entries(routed, routed_sections["VIAS"])
    lef_vias = set()
    for path in args.lef:
        lef_vias.update(re.findall(r"^\s*VIA\s+(\S+)", path.read_text(), re.M))

    # touched nets
    replacement = {}
    new_vias = []
    for name in names:
        if name not in patched_nets:
            fail(f"net {name} is not in {args.patched}")
        if name not in routed_nets:
            fail(f"net {name} is not routed in {args.routed}")
        first, last = patched_nets[name]
        header, old_routing = split_entry(patched[first:last])
        if old_routing:
            fail(f"net {name} still has wiring in {args.patched}")
        first, last = routed_nets[name]
        routed_header, routing = split_entry(routed[first:last])
        if pins(routed_header) != pins(header):
            fail(f"net {name} has other pins in {args.routed} than in {args.patched}")
        if len(pins(header)) > 1 and not routing:
            fail(f"net {name} has no wiring in {args.routed}")
        for via in sorted(vias_used(routing)):
            if via in patched_vias or via in lef_vias or via in new_vias:
                continue
            if via not in routed_vias:
                fail(f"net {name} uses via {via}, which neither DEF nor LEF defines")
            new_vias.append(via)
        block = header + routing
        block[-1] = block[-1].rstrip("\n") + " ;\n"
        replacement[patched_nets[name][0]] = (patched_nets[name][1], block)
    for via in new_vias:
        first, last = routed_vias[via]
        if via in patched_vias and patched[slice(*patched_vias[via])] != routed[first:last]:
            fail(f"via {via} is defined otherwise in the two DEFs")

    # spliced DEF
    output = []
    number = 0
    vias_end = patched_sections["VIAS"][1]
    while number < len(patched):
        if number in replacement:
            end, block = replacement[number]
            output += block
            number = end
            continue
        line = patched[number]
        if new_vias and re.match(r"^VIAS\s+\d+\s*;", line):
            line = f"VIAS {len(patched_vias) + len(new_vias)} ;\n"
        if number == vias_end:
            for via in new_vias:
                output += routed[slice(*routed_vias[via])]
        output.append(line)
        number += 1
    args.output.write_text("".join(output))
    print(f"def_splice: {len(names)} nets spliced, {len(new_vias)} vias added, {len(output)} lines written")


if __name__ == "__main__":
    main()
