#!/usr/bin/env python3
"""Compare the outline and pins of a block in two LEF views, and fail on any difference."""

import argparse
import re
import sys


def read_macro(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL compare views: {error}")
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"FAIL compare views: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"FAIL compare views: {path} gives no SIZE for {name}")
    outline = (size.groups(), origin.groups() if origin else ("0", "0"))
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", line)
            if found:
                if layer is None:
                    sys.exit(f"FAIL compare views: pin {pin} of {path} has a shape before any layer")
                shapes.append((layer, found.groups()))
        if not shapes:
            sys.exit(f"FAIL compare views: pin {pin} of {path} has no shape")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"FAIL compare views: {path} has no pins")
    return name, outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    args = parser.parse_args()

    name, outline, pins = read_macro(args.reference)
    other_name, other_outline, other_pins = read_macro(args.other)
    differences = []
    if name != other_name:
        differences.append(f"macro {name} against {other_name}")
    if outline != other_outline:
        differences.append(f"outline {outline} against {other_outline}")
    for pin in sorted(set(pins) | set(other_pins)):
        if pin not in other_pins:
            differences.append(f"pin {pin} only in {args.reference}")
        elif pin not in pins:
            differences.append(f"pin {pin} only in {args.other}")
        elif pins[pin] != other_pins[pin]:
            differences.append(f"pin {pin} differs in direction, use, layer or shape")

    print(f"compare views: {name}, {len(pins)} and {len(other_pins)} pins")
    for difference in differences[:20]:
        print(f"FAIL compare views: {difference}")
    if len(differences) > 20:
        print(f"FAIL compare views: {len(differences) - 20} more")
    if differences:
        sys.exit(1)
    print("PASS compare views")


if __name__ == "__main__":
    main()
