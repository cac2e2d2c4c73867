import argparse
import json
import math
import random
import sys

import scu_model as scu

POINT_ENGINE_LANES = 2
TILE_LANES = 2
FMAS_PER_OBSERVATION = 144
FMAS_PER_LANDMARK = 28
LANDMARKS_IN_FLIGHT = 8
DESCRIPTOR_LATENCY = 100
TARGET = 96

# the final revision's weighting stage, beats back to back: a landmark's first observation, and each other one
WEIGHTING_FIRST = 81
WEIGHTING_OTHER = 69


def lane_cycles(count):
    return (FMAS_PER_OBSERVATION * count + FMAS_PER_LANDMARK) / POINT_ENGINE_LANES


def weighting_cycles(count):
    return WEIGHTING_FIRST + WEIGHTING_OTHER * (count - 1)


def point_engine_cycles(count, revision="base"):
    if revision == "final":
        return max(lane_cycles(count), weighting_cycles(count))
    return lane_cycles(count)


def tile_items(cameras, ownership, lanes=TILE_LANES):
    """Per tile, (kind, cycles) of every item of one landmark: 18 FMAs a row for a pair, 6 for a camera term."""
    rows_per_lane = math.ceil(6 / lanes)
    items = [[] for _ in range(scu.TILES)]
    for kind, a, b in scu.block_updates(cameras):
        tile, _ = ownership[(cameras[a], cameras[b])]
        items[tile].append((kind, rows_per_lane * (6 if kind == "camera_term" else 18)))
    return items


class TilePointer:
    """One tile and its pointer: one request outstanding, a double operand buffer."""

    def __init__(self, round_trip):
        self.round_trip = round_trip
        self.answer_done = 0.0
        self.previous_start = 0.0
        self.compute_done = 0.0

    def run(self, kind, cycles, ready):
        issue = max(ready, self.answer_done, self.previous_start)
        self.answer_done = issue + self.round_trip[kind]
        start = max(self.answer_done, self.compute_done)
        self.previous_start = start
        self.compute_done = start + cycles


def estimate(landmarks, ownership, round_trip, revision="base"):
    """(point engine bound, busiest tile bound, flow estimate), all in cycles per observation."""
    observations = sum(len(cameras) for cameras in landmarks)
    point_engine_total = 0.0
    tile_totals = [0] * scu.TILES

    # units in order, with the ring and the landmarks in flight between them
    point_engine_free = 0.0
    tiles = [TilePointer(round_trip) for _ in range(scu.TILES)]
    releases = []
    for index, cameras in enumerate(landmarks):
        work = point_engine_cycles(len(cameras), revision)
        items = tile_items(cameras, ownership)
        point_engine_total += work
        for tile in range(scu.TILES):
            tile_totals[tile] += sum(cycles for _, cycles in items[tile])

        start = point_engine_free
        if index >= LANDMARKS_IN_FLIGHT:
            start = max(start, releases[index - LANDMARKS_IN_FLIGHT])
        held = len(cameras)
        for earlier in range(index - 1, -1, -1):
            held += len(landmarks[earlier])
            if held > scu.RING_SLOTS:
                start = max(start, releases[earlier])
                break
        point_engine_free = start + work
        ready = point_engine_free + DESCRIPTOR_LATENCY
        for tile, pointer in enumerate(tiles):
            for kind, cycles in items[tile]:
                pointer.run(kind, cycles, ready)
        releases.append(max([pointer.answer_done for pointer in tiles] + [ready]))

    finish = max(pointer.compute_done for pointer in tiles)
    return point_engine_total / observations, max(tile_totals) / observations, finish / observations


def sustained_workload(count, seed):
    """Landmarks of one to six keyframes, drawn uniformly from the window."""
    rng = random.Random(seed)
    return [rng.sample(range(scu.WINDOW), rng.randint(1, 6)) for _ in range(count)]


def repeated(keyframes, count):
    return [list(keyframes) for _ in range(count)]


def main():
    parser = argparse.ArgumentParser(
        description="Estimate cycles per observation. The point engine and tile columns are the busiest "
                    "unit's total work over the stream. The flow column also lets the units wait on one another "
                    "through the landmarks in flight, the ring slots and the request round trips.")
    parser.add_argument("--landmarks", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pair-round-trip", type=float, default=0.0,
                        help="cycles from a pair request to its last operand beat in the tile")
    parser.add_argument("--camera-term-round-trip", type=float, default=0.0,
                        help="cycles from a camera-term request to its last operand beat in the tile")
    parser.add_argument("--revision", choices=["base", "final"], default="base",
                        help="final adds the weighting stage, which the point engine column then counts where it "
                             "takes longer than the lanes; the weighting column is its own figure")
    arguments = parser.parse_args()
    ownership = scu.load_ownership()
    round_trip = {"pair": arguments.pair_round_trip, "camera_term": arguments.camera_term_round_trip}
    with open(scu.DEFAULT_OWNERSHIP) as handle:
        worst_six = json.load(handle)["worst_six_keyframe_set"]

    groups = [("sustained, one to six keyframes", [sustained_workload(arguments.landmarks, arguments.seed)])]
    groups.append(("one keyframe", [repeated([i], arguments.landmarks) for i in range(scu.WINDOW)]))
    groups.append(("keyframes i and i + 8", [repeated([i, i + 8], arguments.landmarks) for i in range(8)]))
    for size in range(2, 7):
        sets = [list(range(first, first + size)) for first in range(scu.WINDOW - size + 1)]
        groups.append((f"{size} consecutive keyframes", [repeated(keyframes, arguments.landmarks) for keyframes in sets]))
    groups.append(("worst six-keyframe set of the table", [repeated(worst_six, arguments.landmarks)]))

    # the member with the highest flow figure stands for its group
    final = arguments.revision == "final"
    extra = f" {'weighting':>10}" if final else ""
    print(f"{'workload':38} {'set':20} {'point engine':>12} {'busiest tile':>12} {'flow':>8}" + extra)
    worst = 0.0
    for name, members in groups:
        figures = [(estimate(landmarks, ownership, round_trip, arguments.revision), landmarks) for landmarks in members]
        (point_engine, tile, flow), landmarks = max(figures, key=lambda item: item[0][2])
        label = "random" if len(members) == 1 and name.startswith("sustained") else str(landmarks[0])
        worst = max(worst, point_engine, tile, flow)
        if final:
            weighting = sum(weighting_cycles(len(cameras)) for cameras in landmarks)
            extra = f" {weighting / sum(len(cameras) for cameras in landmarks):10.2f}"
        print(f"{name:38} {label:20} {point_engine:12.2f} {tile:12.2f} {flow:8.2f}" + extra)
    print(f"highest estimate {worst:.2f} cycles per observation (target {TARGET})")
    return 0 if worst <= TARGET else 1


if __name__ == "__main__":
    sys.exit(main())
