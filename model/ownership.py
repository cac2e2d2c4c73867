import argparse
import itertools
import json
import math
import os
import random
import sys

import numpy

WINDOW = 16
TILES = 4
TILE_SLOTS = 34
MAX_KEYFRAMES = 6
PAIR_CYCLES = 54
CAMERA_TERM_CYCLES = 18
LIMIT = 90
SEED = 16
TARGETS = [90, 84, 81, 78]
MOVES_PER_TARGET = 300000

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
TABLE_FILE = os.path.join(MODEL_FOLDER, "ownership_table.json")
RTL_FILE = os.path.join(MODEL_FOLDER, "..", "rtl", "top", "block_owner.sv")

BLOCKS = [(i, j) for i in range(WINDOW) for j in range(i, WINDOW)]
KEYFRAME_SETS = [s for n in range(1, MAX_KEYFRAMES + 1) for s in itertools.combinations(range(WINDOW), n)]


def block_cycles(block):
    i, j = block
    return PAIR_CYCLES + CAMERA_TERM_CYCLES if i == j else PAIR_CYCLES


def cost_matrix():
    """Cycles of block p for keyframe set s, and the size of every set."""
    index = {block: p for p, block in enumerate(BLOCKS)}
    costs = numpy.zeros((len(KEYFRAME_SETS), len(BLOCKS)), dtype=numpy.int64)
    sizes = numpy.zeros(len(KEYFRAME_SETS), dtype=numpy.int64)
    for row, keyframes in enumerate(KEYFRAME_SETS):
        sizes[row] = len(keyframes)
        for a in keyframes:
            for b in keyframes:
                if a <= b:
                    costs[row, index[(a, b)]] = block_cycles((a, b))
    return costs, sizes


def tile_loads(tiles, costs):
    onehot = numpy.zeros((len(BLOCKS), TILES), dtype=numpy.int64)
    onehot[numpy.arange(len(BLOCKS)), tiles] = 1
    return costs @ onehot


# search

def excess(column, limits):
    return int(numpy.maximum(column - limits, 0).sum())


def search(costs, sizes, log=print):
    """Swap blocks between tiles (34 each) by annealing, then tighten the target while it is met."""
    rng = random.Random(SEED)
    tiles = [p % TILES for p in range(len(BLOCKS))]
    rng.shuffle(tiles)
    tiles = numpy.array(tiles)
    columns = costs.T.copy()
    best = None
    for target in TARGETS:
        limits = target * sizes
        loads = tile_loads(tiles, costs)
        total = sum(excess(loads[:, t], limits) for t in range(TILES))
        temperature = 100.0
        moves = 0
        while total > 0 and moves < MOVES_PER_TARGET:
            moves += 1
            x = rng.randrange(len(BLOCKS))
            y = rng.randrange(len(BLOCKS))
            tile_x = tiles[x]
            tile_y = tiles[y]
            if tile_x == tile_y:
                continue
            change = columns[y] - columns[x]
            new_x = loads[:, tile_x] + change
            new_y = loads[:, tile_y] - change
            old = excess(loads[:, tile_x], limits) + excess(loads[:, tile_y], limits)
            new = excess(new_x, limits) + excess(new_y, limits)
            if new <= old or rng.random() < math.exp((old - new) / temperature):
                loads[:, tile_x] = new_x
                loads[:, tile_y] = new_y
                tiles[x] = tile_y
                tiles[y] = tile_x
                total += new - old
            temperature = max(1.0, temperature * 0.9999)
        if total > 0:
            log(f"target {target}: not met after {moves} moves ({total} cycles over)")
            break
        log(f"target {target}: met after {moves} moves")
        best = tiles.copy()
    return best


def assign_slots(tiles):
    counts = [0] * TILES
    table = []
    for p, (i, j) in enumerate(BLOCKS):
        tile = int(tiles[p])
        table.append({"row_camera": i, "column_camera": j, "packed_index": p, "tile": tile, "slot": counts[tile]})
        counts[tile] += 1
    return table


# check

def check(table, costs, sizes, log=print):
    """Exhaustive check over every set of one to six keyframes. Returns (worst cycles, worst six-keyframe set)."""
    by_block = {(entry["row_camera"], entry["column_camera"]): entry for entry in table}
    problems = []
    if sorted(by_block) != BLOCKS:
        problems.append("the table does not hold exactly the 136 blocks i <= j")
    for tile in range(TILES):
        slots = sorted(entry["slot"] for entry in table if entry["tile"] == tile)
        if slots != list(range(TILE_SLOTS)):
            problems.append(f"tile {tile} does not hold slots 0 to {TILE_SLOTS - 1} once each")
    for problem in problems:
        log(f"FAIL {problem}")
    if problems:
        return None, None, False

    tiles = numpy.array([by_block[block]["tile"] for block in BLOCKS])
    loads = tile_loads(tiles, costs)
    busiest = loads.max(axis=1)
    per_observation = busiest / sizes
    worst_row = int(numpy.argmax(per_observation))
    worst = per_observation[worst_row]
    log(f"sets checked: {len(KEYFRAME_SETS)}")
    for n in range(1, MAX_KEYFRAMES + 1):
        rows = numpy.nonzero(sizes == n)[0]
        row = int(rows[numpy.argmax(per_observation[rows])])
        log(f"worst {n}-keyframe set {list(KEYFRAME_SETS[row])}: busiest tile {busiest[row]} cycles, "
            f"{per_observation[row]:.2f} cycles per observation")
    six = numpy.nonzero(sizes == MAX_KEYFRAMES)[0]
    worst_six = list(KEYFRAME_SETS[int(six[numpy.argmax(per_observation[six])])])
    log(f"worst set {list(KEYFRAME_SETS[worst_row])}: {worst:.2f} cycles per observation (limit {LIMIT})")
    passed = worst <= LIMIT
    log("ownership check " + ("PASS" if passed else "FAIL"))
    return float(worst), worst_six, passed


# generated files

def write_table(table, worst, worst_six, path=TABLE_FILE):
    entries = ",\n".join("  " + json.dumps(entry) for entry in table)
    text = (
        "{\n"
        ' "generated_by": "model/ownership.py",\n'
        f' "worst_cycles_per_observation": {json.dumps(worst)},\n'
        f' "worst_six_keyframe_set": {json.dumps(worst_six)},\n'
        f' "blocks": [\n{entries}\n ]\n'
        "}\n"
    )
    with open(path, "w") as handle:
        handle.write(text)


def write_rtl(table, path=RTL_FILE):
    lines = [
        "// generated by model/ownership.py from model/ownership_table.json, do not edit",
        "module block_owner (",
        "  input  logic [3:0] row_camera,",
        "  input  logic [3:0] column_camera,",
        "  output logic [1:0] tile,",
        "  output logic [5:0] slot",
        ");",
        "",
        "  always_comb begin",
        "    case ({row_camera, column_camera})",
    ]
    for entry in table:
        key = entry["row_camera"] << 4 | entry["column_camera"]
        lines += [
            f"      8'h{key:02x}: begin",
            f"        tile = 2'd{entry['tile']};",
            f"        slot = 6'd{entry['slot']};",
            "      end",
        ]
    lines += [
        "      default: begin",
        "        tile = 2'd0;",
        "        slot = 6'd0;",
        "      end",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Search the block ownership table, check it over every set of one to six keyframes, "
                    "and write model/ownership_table.json and rtl/top/block_owner.sv.")
    parser.add_argument("--check", metavar="FILE", help="only check the table in FILE")
    arguments = parser.parse_args()
    costs, sizes = cost_matrix()

    if arguments.check:
        with open(arguments.check) as handle:
            table = json.load(handle)["blocks"]
        _, _, passed = check(table, costs, sizes)
        return 0 if passed else 1

    tiles = search(costs, sizes)
    if tiles is None:
        print(f"FAIL no table met {TARGETS[0]} cycles per observation")
        return 1
    table = assign_slots(tiles)
    worst, worst_six, passed = check(table, costs, sizes)
    if not passed:
        return 1
    write_table(table, worst, worst_six)
    write_rtl(table)
    print(f"wrote {os.path.relpath(TABLE_FILE)} and {os.path.relpath(RTL_FILE)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
