#!/usr/bin/env python3
"""Cycles per observation of repeated keyframe sets, measured on the RTL with tests/rate/rate_tb.sv."""

import argparse
import concurrent.futures
import fcntl
import itertools
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "rate" / "rate_tb.sv"
RTL_GROUPS = ["common", "point_engine", "scatter_tile", "top"]
MODELS = ["ICGx1_ASAP7_75t_L.v", "fakeram7_64x256.v", "fakeram_256x64.v"]
RATE_LINE = re.compile(r"RATE (\d+(?:,\d+)*) (\d+) (\d+) (\d+\.\d\d)")
DONE_LINE = re.compile(r"RATE_DONE (\d+) sets in (\d+) cycles")


class SearchError(Exception):
    pass


# simulations still running, which a failed chunk stops
running = set()
running_lock = threading.Lock()
stopping = threading.Event()


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                env=clean_environment())
    return result.returncode


# A make or jobserver setting inherited from a caller would change the compile's job count.
def clean_environment():
    environment = dict(os.environ)
    for name in ["MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"]:
        environment.pop(name, None)
    return environment


def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=ROOT, check=True, capture_output=True, text=True).stdout.strip()


# source trees

def source_root(commit, revisions, build):
    """The folder holding rtl/ and models/, and a line saying where it came from."""
    if commit is None:
        changes = git("status", "--porcelain", "--", "rtl", "models", "eco")
        note = f"working tree at {git('rev-parse', '--short', 'HEAD')}"
        note += ", with uncommitted changes in " + " ".join(sorted({line[3:] for line in changes.splitlines()})) \
            if changes else ", no uncommitted changes in rtl, models or eco"
        if "eco2" in revisions:
            status = run(["make", "eco-sources", "REVISION=eco2"], build / "eco2_sources.log")
            if status != 0:
                raise SearchError(f"make eco-sources REVISION=eco2 failed (exit {status}, see {build / 'eco2_sources.log'})")
        return ROOT, note

    sha = git("rev-parse", "--verify", f"{commit}^{{commit}}")
    tree = build / "source" / sha
    (build / "source").mkdir(exist_ok=True)
    lock = open(build / "source" / f"{sha}.lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)
    if not (tree / "exported").exists():
        shutil.rmtree(tree, ignore_errors=True)
        tree.mkdir(parents=True)
        archive = subprocess.run(["git", "archive", sha, "Makefile", "flow", "tools", "eco", "rtl", "tb", "models"],
                                 cwd=ROOT, check=True, capture_output=True).stdout
        subprocess.run(["tar", "-x", "-C", str(tree)], input=archive, check=True)
        (tree / "exported").touch()
    if "eco2" in revisions:
        status = run(["make", "eco-sources", "REVISION=eco2"], tree / "eco2_sources.log", cwd=tree)
        if status != 0:
            raise SearchError(f"make eco-sources REVISION=eco2 failed at {sha[:7]} (exit {status}, see {tree / 'eco2_sources.log'})")
    lock.close()
    return tree, f"commit {sha[:7]}"


def source_files(root, revision):
    rtl = root / "build" / "eco2" / "src" / "rtl" if revision == "eco2" else root / "rtl"
    package = "base" if revision == "base" else "final"
    files = [rtl / "pkg" / "scu_pkg.sv", rtl / "revision" / package / "scu_revision_pkg.sv"]
    for group in RTL_GROUPS:
        found = sorted((rtl / group).glob("*.sv"))
        if not found:
            raise SearchError(f"no sources in {rtl / group}")
        files += found
    files += [root / "models" / model for model in MODELS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SearchError("missing sources: " + " ".join(missing))
    return files


# The sources are copied before the compile, so that an edit made meanwhile in the tree can't reach
# one half of a build.
def compile_bench(root, revision, folder, threads):
    shutil.rmtree(folder / "src", ignore_errors=True)
    shutil.rmtree(folder / "obj", ignore_errors=True)
    (folder / "src").mkdir(parents=True)
    copies = []
    for index, path in enumerate(source_files(root, revision) + [BENCH]):
        copy = folder / "src" / f"{index:02d}_{path.name}"
        shutil.copyfile(path, copy)
        copies.append(copy)
    (folder / "files.f").write_text("".join(f"{path}\n" for path in copies))
    command = ["verilator", "--binary", "--timing", "--top-module", "rate_tb", "--timescale", "1ns/1ps",
               "-j", str(threads), "--build-jobs", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O2", "--Mdir", str(folder / "obj"), "-o", "rate_sim",
               "-f", str(folder / "files.f")]
    (folder / "compile.cmd").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    status = run(command, folder / "compile.log")
    if status != 0:
        raise SearchError(f"{revision}: the harness did not compile (exit {status}, see {folder / 'compile.log'})")
    return folder / "obj" / "rate_sim", time.monotonic() - started


# set lists

def parse_set(text):
    cameras = tuple(int(word) for word in text.split(","))
    if not cameras or len(cameras) > 16 or len(set(cameras)) != len(cameras) or any(c < 0 or c > 15 for c in cameras):
        raise SearchError(f"{text} is not a keyframe set of distinct cameras 0 to 15")
    return cameras


def parse_sizes(text):
    sizes = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        sizes.update(range(int(low), int(high or low) + 1))
    if not sizes or min(sizes) < 1 or max(sizes) > 16:
        raise SearchError(f"sizes {text} are not within 1 to 16")
    return sorted(sizes)


def set_line(cameras):
    packed = 0
    for index, camera in enumerate(cameras):
        packed |= camera << (4 * index)
    return f"{len(cameras):02x}{packed:016x}\n"


def set_name(cameras):
    return ",".join(str(camera) for camera in cameras)


# Sets are dealt to the chunks largest first and in turn, so that every chunk takes about the same time.
def make_chunks(sets, count):
    ordered = sorted(sets, key=len, reverse=True)
    return [chunk for chunk in (ordered[index::count] for index in range(count)) if chunk]


# one chunk

def run_chunk(binary, folder, name, chunk, phase, args):
    list_file = folder / f"{name}.hex"
    log = folder / f"{name}.log"
    list_file.write_text("".join(set_line(cameras) for cameras in chunk))
    command = [str(binary), f"+sets={list_file}", f"+phase={phase}", f"+landmarks={args.landmarks}",
               f"+window_first={args.window_first}", f"+window_last={args.window_last}", f"+seed={args.seed}"]
    timeout = 60 + 2 * len(chunk) * args.landmarks
    started = time.monotonic()
    with open(log, "w") as handle, running_lock:
        if stopping.is_set():
            raise SearchError(f"{name}: not run, because another chunk failed")
        process = subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, env=clean_environment())
        running.add(process)
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise SearchError(f"{name}: no end after {timeout} s (see {log})")
    finally:
        with running_lock:
            running.discard(process)
    elapsed = time.monotonic() - started
    if status != 0:
        raise SearchError(f"{name}: exit {status} (see {log})")

    expected = {set_name(cameras): cameras for cameras in chunk}
    results = {}
    done = None
    for line in log.read_text().splitlines():
        if line.startswith("RATE_DONE"):
            match = DONE_LINE.fullmatch(line)
            if not match:
                raise SearchError(f"{name}: line not understood: {line}")
            done = int(match.group(1))
        elif line.startswith("RATE_ERROR"):
            raise SearchError(f"{name}: {line} (see {log})")
        elif line.startswith("RATE "):
            match = RATE_LINE.fullmatch(line)
            if not match:
                raise SearchError(f"{name}: line not understood: {line}")
            label, cycles, observations = match.group(1), int(match.group(2)), int(match.group(3))
            if label not in expected:
                raise SearchError(f"{name}: a RATE line for {label}, which is not in the chunk")
            if label in results:
                raise SearchError(f"{name}: two RATE lines for {label}")
            if observations != (args.window_last - args.window_first) * len(expected[label]):
                raise SearchError(f"{name}: {observations} observations for {label}, the window holds another number")
            if abs(cycles / observations - float(match.group(4))) > 0.006:
                raise SearchError(f"{name}: {line} does not add up")
            results[label] = (cycles, observations)
    missing = [label for label in expected if label not in results]
    if missing:
        raise SearchError(f"{name}: no RATE line for {len(missing)} sets, the first {missing[0]} (see {log})")
    if done != len(chunk):
        raise SearchError(f"{name}: the run did not report all {len(chunk)} sets done (see {log})")
    return {expected[label]: value for label, value in results.items()}, elapsed


# one revision

# Each run compiles into a folder of its own tag, which it holds locked, so that no other run can replace its
# simulator halfway through the list.
def measure(revision, root, note, sets, args):
    folder = Path(args.build) / revision / args.tag
    folder.mkdir(parents=True, exist_ok=True)
    lock = open(folder.parent / f"{args.tag}.lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        raise SearchError(f"{revision}: another run holds {folder}; give this one another --tag")
    binary, compile_seconds = compile_bench(root, revision, folder, args.threads)
    print(f"{revision}: sources from the {note}; compiled in {compile_seconds:.1f} s", flush=True)

    chunks = make_chunks(sets, args.chunks or 4 * args.processes)
    logs = folder / "chunks"
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir()
    rates = {cameras: {} for cameras in sets}
    started = time.monotonic()
    busy = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.processes) as pool:
        jobs = {}
        for phase in args.phases:
            for index, chunk in enumerate(chunks):
                name = f"phase{phase}_{index:03d}"
                jobs[pool.submit(run_chunk, binary, logs, name, chunk, phase, args)] = phase
        try:
            for job in concurrent.futures.as_completed(jobs):
                results, elapsed = job.result()
                busy += elapsed
                for cameras, value in results.items():
                    rates[cameras][jobs[job]] = value
        except SearchError:
            with running_lock:
                stopping.set()
                for process in running:
                    process.kill()
            raise
    wall = time.monotonic() - started
    runs = len(sets) * len(args.phases)
    print(f"{revision}: {runs} runs of a set in {wall:.0f} s on {args.processes} processes, "
          f"{busy / runs:.3f} s of one process a set", flush=True)
    lock.close()
    return rates


def write_table(path, rates, phases):
    rows = []
    for cameras, by_phase in rates.items():
        figures = {phase: cycles / observations for phase, (cycles, observations) in by_phase.items()}
        worst_phase = max(phases, key=lambda phase: figures[phase])
        rows.append((figures[worst_phase], cameras, worst_phase, figures, by_phase))
    rows.sort(key=lambda row: (-row[0], len(row[1]), row[1]))
    with open(path, "w") as handle:
        header = ["set", "cameras", "cycles_per_observation", "worst_phase"]
        header += [f"phase{phase}_cycles_per_observation" for phase in phases]
        header += [f"phase{phase}_cycles" for phase in phases] + ["observations"]
        handle.write("\t".join(header) + "\n")
        for worst, cameras, worst_phase, figures, by_phase in rows:
            fields = [set_name(cameras), str(len(cameras)), f"{worst:.2f}", str(worst_phase)]
            fields += [f"{figures[phase]:.2f}" for phase in phases]
            fields += [str(by_phase[phase][0]) for phase in phases] + [str(by_phase[phases[0]][1])]
            handle.write("\t".join(fields) + "\n")
    return rows


def summarize(revision, rows, phases, top):
    print(f"{revision}: slowest {min(top, len(rows))} of {len(rows)} sets (cycles per observation, worst of "
          f"phases {','.join(map(str, phases))})")
    for worst, cameras, worst_phase, figures, _ in rows[:top]:
        detail = "  ".join(f"phase {phase} {figures[phase]:.2f}" for phase in phases)
        print(f"  {{{set_name(cameras)}}}  {worst:.2f}  ({detail})")
    for bound in (96, 90):
        counts = [sum(1 for row in rows if row[3][phase] > bound) for phase in phases]
        worst = sum(1 for row in rows if row[0] > bound)
        detail = ", ".join(f"phase {phase} {count}" for phase, count in zip(phases, counts))
        print(f"{revision}: {worst} sets above {bound} in either phase ({detail})")
    print(flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", action="append", choices=["base", "final", "eco2"],
                        help="revision to measure, repeatable (default base)")
    parser.add_argument("--commit", help="take the RTL, models and ECO patches from this commit instead of the working tree")
    parser.add_argument("--sizes", default="1-6", help="every set of these numbers of cameras, as 1-6 or 5,6")
    parser.add_argument("--set", action="append", default=[],
                        help="one set, cameras in stream order, as 8,9,10,13,14,15 (repeatable; replaces --sizes)")
    parser.add_argument("--phases", default="0,1", help="start phases to measure each set in (0: first beat at a rising "
                        "edge of ctrl_clk, as the issue's figures; 1: one clk edge later)")
    parser.add_argument("--processes", type=int, default=4, help="simulations side by side")
    parser.add_argument("--chunks", type=int, default=0, help="chunks of the list (default four per process)")
    parser.add_argument("--threads", type=int, default=4, help="jobs of each compile")
    parser.add_argument("--landmarks", type=int, default=40)
    parser.add_argument("--window-first", type=int, default=21)
    parser.add_argument("--window-last", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top", type=int, default=10, help="slowest sets to print")
    parser.add_argument("--build", default=str(ROOT / "build" / "rate"))
    parser.add_argument("--tag", default="rates", help="name of the run: its TSV and build folder in each revision's folder")
    args = parser.parse_args()

    revisions = list(dict.fromkeys(args.revision or ["base"]))
    try:
        args.phases = sorted({int(word) for word in args.phases.split(",")})
        if any(phase not in (0, 1) for phase in args.phases):
            raise SearchError("phases are 0 and 1")
        if args.set:
            sets = list(dict.fromkeys(parse_set(text) for text in args.set))
        else:
            sets = [combination for size in parse_sizes(args.sizes) for combination in itertools.combinations(range(16), size)]
        build = Path(args.build)
        build.mkdir(parents=True, exist_ok=True)
        root, note = source_root(args.commit, revisions, build)
        print(f"{len(sets)} sets, {args.landmarks} landmarks each, rate from landmark {args.window_first} to landmark "
              f"{args.window_last}, phases {','.join(map(str, args.phases))}", flush=True)
        for revision in revisions:
            rates = measure(revision, root, note, sets, args)
            table = build / revision / f"{args.tag}.tsv"
            rows = write_table(table, rates, args.phases)
            print(f"{revision}: {table}")
            summarize(revision, rows, args.phases, args.top)
    except SearchError as error:
        print(f"rate_search: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
