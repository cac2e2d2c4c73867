#!/usr/bin/env python3
"""List, layer by layer, the shapes that differ between two DEFs of one design, for nets and special nets.

A wire segment, a patch (RECT) or a polygon counts on its own layer, and a via on its cut layer and on both of its
metal layers, since each of them is drawn on those masks. The report also names the nets whose entries differ at
all, and the sections outside the nets that differ. With --nets and --layers it is a check: it fails where a net
that is not listed differs by a single byte, where a shape changes on a layer that is not listed, or where any
other section differs (VIAS may only gain vias)."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")
ENTRY = re.compile(r"\s*-\s+(\S+)")


class DefError(Exception):
    pass


def read_def(path):
    """Header statements by keyword and sections by name, each as a list of entries (name, text)."""
    header = defaultdict(list)
    sections = {}
    lines = path.read_text().splitlines()
    if not [line for line in lines if line.strip()][-1:] == ["END DESIGN"]:
        raise DefError(f"{path} does not end with END DESIGN")
    number = 0
    while number < len(lines):
        line = lines[number]
        words = line.split()
        if not words:
            number += 1
            continue
        if words[0] in SECTIONS:
            name = words[0]
            entries = []
            number += 1
            current = None
            end = f"END {name}"
            while number < len(lines) and lines[number].rstrip() != end:
                text = lines[number]
                if current is None:
                    current = [text]
                else:
                    current.append(text)
                if text.rstrip().endswith(";"):
                    joined = "\n".join(current)
                    entry = ENTRY.match(joined)
                    entries.append((entry.group(1) if entry else joined.strip(), joined))
                    current = None
                number += 1
            if number >= len(lines):
                raise DefError(f"{path}: section {name} has no END")
            if current is not None:
                raise DefError(f"{path}: the last entry of {name} has no end")
            sections[name] = entries
        elif words[0] != "END":
            header[words[0]].append(line.strip())
        number += 1
    return header, sections


def lef_layers(paths):
    """Layer order and type from the technology LEF, and the layers of its vias."""
    order = {}
    kinds = {}
    vias = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
            if kind:
                order.setdefault(match.group(1), len(order))
                kinds[match.group(1)] = kind.group(1)
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            vias[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)", match.group(2), re.M)
    return order, kinds, vias


def def_vias(entries):
    vias = {}
    for name, text in entries:
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if layers:
            vias[name] = list(layers.groups())
        else:
            vias[name] = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", text)
    return vias


class Shapes:
    """Turns the wiring of a net entry into countable shapes: (kind, layers, key)."""

    def __init__(self, order, kinds, vias):
        self.order = order
        self.kinds = kinds
        self.vias = vias

    def via_layers(self, name):
        if name not in self.vias:
            raise DefError(f"via {name} is defined neither in the DEFs nor in the LEF")
        layers = sorted(set(self.vias[name]), key=lambda layer: self.order.get(layer, -1))
        return tuple(layers)

    def other_metal(self, name, layer):
        metals = [item for item in self.via_layers(name) if self.kinds.get(item) == "ROUTING"]
        others = [item for item in metals if item != layer]
        return others[-1] if others and layer in metals else layer

    def parse(self, text, special):
        tokens = TOKEN.findall(text.rstrip().rstrip(";"))
        shapes = []
        position = 2
        while position < len(tokens):
            if tokens[position] == "+" and position + 1 < len(tokens) and tokens[position + 1] in ROUTING:
                position += 2
                if tokens[position - 1] == "SHIELD":
                    position += 1
                position = self.statement(tokens, position, special, shapes)
                while position < len(tokens):
                    if tokens[position] == "NEW":
                        position = self.statement(tokens, position + 1, special, shapes)
                    elif tokens[position] == "+" and tokens[position + 1] in ("RECT", "POLYGON", "VIA"):
                        position = self.statement(tokens, position, special, shapes)
                    else:
                        break
            else:
                position += 1
        return shapes

    def statement(self, tokens, position, special, shapes):
        attributes = []
        if tokens[position] == "+" and tokens[position + 1] in ("RECT", "POLYGON"):
            kind = tokens[position + 1]
            layer = tokens[position + 2]
            position += 3
            points = []
            while position < len(tokens) and tokens[position] == "(":
                close = tokens.index(")", position)
                points.append(tuple(tokens[position + 1:close]))
                position = close + 1
            shapes.append((kind, (layer,), (layer, tuple(points))))
            return position
        if tokens[position] == "+" and tokens[position + 1] == "VIA":
            name = tokens[position + 2]
            position += 3
            orient = ()
            if tokens[position] != "(":
                orient = (tokens[position],)
                position += 1
            while position < len(tokens) and tokens[position] == "(":
                close = tokens.index(")", position)
                point = tuple(int(value) for value in tokens[position + 1:close])
                shapes.append(("VIA", self.via_layers(name), (name, point, orient)))
                position = close + 1
            return position
        layer = tokens[position]
        position += 1
        if special:
            attributes.append(tokens[position])
            position += 1
        while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "+"):
            if tokens[position] == "TAPER":
                attributes.append("TAPER")
                position += 1
            elif tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                attributes += tokens[position + 1:position + 3]
                position += 3
            elif tokens[position] == "+":
                break
            else:
                attributes += tokens[position:position + 2]
                position += 2
        point = None
        mask = None
        while position < len(tokens) and tokens[position] not in ("NEW", ";", "+"):
            word = tokens[position]
            if word == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = point[0] if values[0] == "*" and point else values[0]
                y = point[1] if values[1] == "*" and point else values[1]
                extension = values[2] if len(values) > 2 else None
                if "*" in (x, y):
                    raise DefError(f"a point copies a coordinate with no point before it: {' '.join(values)}")
                new = (int(x), int(y), extension)
                if point is not None:
                    ends = tuple(sorted([point, new], key=lambda item: (item[0], item[1], str(item[2]))))
                    shapes.append(("WIRE", (layer,), (layer, tuple(attributes), mask, ends)))
                point = new
                mask = None
                position = close + 1
            elif word == "MASK":
                mask = tokens[position + 1]
                position += 2
            elif word == "RECT":
                offsets = tuple(int(value) for value in tokens[position + 2:position + 6])
                box = (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
                shapes.append(("RECT", (layer,), (layer, tuple(attributes), mask, box)))
                mask = None
                position += 7
            elif word == "VIRTUAL":
                close = tokens.index(")", position)
                values = tokens[position + 2:close]
                point = (int(point[0] if values[0] == "*" else values[0]),
                         int(point[1] if values[1] == "*" else values[1]), None)
                position = close + 1
            else:
                name = word
                position += 1
                array = ()
                if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    array += (tokens[position],)
                    position += 1
                if position < len(tokens) and tokens[position] == "DO":
                    array += tuple(tokens[position:position + 7])
                    position += 7
                if point is None:
                    raise DefError(f"via {name} stands at no point")
                shapes.append(("VIA", self.via_layers(name), (name, point[:2], tuple(attributes), mask, array)))
                layer = self.other_metal(name, layer)
                mask = None
        return position


def compare(before, after, shapes, section):
    """Counts of added and removed shapes by layer, and the names of the nets whose entries differ."""
    old = dict(before.get(section, []))
    new = dict(after.get(section, []))
    special = section == "SPECIALNETS"
    added = Counter()
    removed = Counter()
    changed = []
    for name in sorted(set(old) | set(new)):
        if old.get(name) == new.get(name):
            continue
        changed.append(name)
        old_shapes = Counter(shape[1:] for shape in shapes.parse(old[name], special)) if name in old else Counter()
        new_shapes = Counter(shape[1:] for shape in shapes.parse(new[name], special)) if name in new else Counter()
        for (layers, _), count in (new_shapes - old_shapes).items():
            for layer in layers:
                added[layer] += count
        for (layers, _), count in (old_shapes - new_shapes).items():
            for layer in layers:
                removed[layer] += count
    return added, removed, changed, len(set(old) & set(new)) - len([name for name in changed if name in old and name in new])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF, for layers and vias")
    parser.add_argument("--nets", type=Path, nargs="+", help="files of the nets that may change, one a line")
    parser.add_argument("--layers", nargs="+", help="layers on which shapes may change")
    args = parser.parse_args()

    try:
        before_header, before = read_def(args.before)
        after_header, after = read_def(args.after)
        order, kinds, vias = lef_layers(args.lef)
        for sections in (before, after):
            vias.update(def_vias(sections.get("VIAS", [])))
        shapes = Shapes(order, kinds, vias)
        results = {section: compare(before, after, shapes, section) for section in ("NETS", "SPECIALNETS")}
    except (DefError, ValueError, IndexError) as error:
        sys.exit(f"def_layers: {error}")

    # shapes by layer
    layers = sorted({layer for result in results.values() for counter in result[:2] for layer in counter},
                    key=lambda layer: order.get(layer, -1))
    print(f"{'layer':8}{'nets +':>10}{'nets -':>10}{'special +':>12}{'special -':>12}")
    for layer in layers:
        print(f"{layer:8}{results['NETS'][0][layer]:>10}{results['NETS'][1][layer]:>10}"
              f"{results['SPECIALNETS'][0][layer]:>12}{results['SPECIALNETS'][1][layer]:>12}")
    if not layers:
        print("no shape differs")
    for section, (_, _, changed, same) in results.items():
        listed = " ".join(changed[:20]) + (" ..." if len(changed) > 20 else "")
        print(f"{section}: {len(changed)} entries differ, {same} are byte-identical{': ' + listed if changed else ''}")

    # other sections
    differ = [key for key in sorted(set(before_header) | set(after_header)) if before_header[key] != after_header[key]]
    differ += [name for name in sorted((set(before) | set(after)) - {"NETS", "SPECIALNETS"})
               if before.get(name) != after.get(name)]
    print(f"other sections that differ: {' '.join(differ) if differ else 'none'}")

    # check
    if args.nets is None and args.layers is None:
        return
    allowed = {name for path in args.nets or [] for name in path.read_text().split()}
    faults = []
    for section, (_, _, changed, _) in results.items():
        outside = [name for name in changed if name not in allowed]
        if outside:
            faults.append(f"{len(outside)} {section} entries differ that are not listed: {' '.join(outside[:10])}")
    if args.layers is not None:
        for section, (added, removed, _, _) in results.items():
            for layer in sorted(set(added) | set(removed)):
                if layer not in args.layers:
                    faults.append(f"{section} shapes differ on {layer}: {added[layer]} added, {removed[layer]} removed")
    for name in differ:
        if name == "VIAS":
            old = set(before.get("VIAS", []))
            if old - set(after.get("VIAS", [])):
                faults.append("VIAS lost or changed a via")
        else:
            faults.append(f"{name} differs")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS only listed nets differ, on listed layers")


if __name__ == "__main__":
    main()
