#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH_FILES = [os.path.join("tests", "monitor", "icg_model.sv"), os.path.join("tb", "cfm_model.sv"),
               os.path.join("tests", "rate", "cfm_compare_tb.sv")]
BENCH_TOP = "cfm_compare_tb"
MACROS = ("fakeram_256x64", "fakeram_256x128")
BUILD_SECONDS = 900
RUN_SECONDS = 120
DEPTHS = (12, 14, 16, 18, 20)

# depths at which the port timing must not change, and not only the output data
TIMED_DEPTHS = (18, 20)

# (stream, plusargs)
STREAMS = [
    ("workload", "+stream=tiles +pixels=1024 +tiles=3"),
    ("random1", "+stream=random +seed=1 +tiles=200 +input_gaps +output_gaps"),
    ("random2", "+stream=random +seed=2 +tiles=200 +input_gaps +output_gaps"),
    ("random3", "+stream=random +seed=3 +tiles=200 +input_gaps +output_gaps"),
    ("random4", "+stream=random +seed=4 +tiles=200 +input_gaps +output_gaps"),
    ("steady1", "+stream=random +seed=5 +tiles=200"),
    ("steady2", "+stream=random +seed=6 +tiles=200"),
    ("gaps1", "+stream=random +seed=7 +tiles=200 +input_gaps"),
    ("gaps2", "+stream=random +seed=8 +tiles=200 +input_gaps"),
    ("sweep", "+stream=sweep"),
    ("sweep_requests", "+stream=sweep +seed=9 +requests=3 +input_gaps +output_gaps"),
    ("odd10", "+stream=tiles +pixels=10 +tiles=20"),
    ("odd1022", "+stream=tiles +pixels=1022 +tiles=2"),
]

PLAN_KEYS = ("beats", "samples", "results", "statuses")
COUNT_KEYS = ("accepted", "taken", "results", "statuses", "other", "mismatches", "unexpected", "left",
              "input_stalls", "output_holds", "timed_out", "edges")
TRACE_LINE = re.compile(r"(I \d+ [0-9a-f]{16}|O \d+ [0-9a-f]{36})\n")

failed = False


def report(ok, name, text):
    global failed
    if not ok:
        failed = True
    print(f"{'pass' if ok else 'FAIL'} {name} {text}", flush=True)


def stop(name, text):
    report(False, name, text)
    sys.exit(1)


def rtl_paths(files, folder):
    if not folder:
        return list(files)
    home = os.path.commonpath([os.path.dirname(path) for path in files])
    return [os.path.join(folder, os.path.relpath(path, home)) for path in files]


def parse_line(log, tag, keys):
    lines = [line for line in log.splitlines() if line.startswith(f"compare {tag} ")]
    if len(lines) != 1:
        return None
    words = lines[0].split()[2:]
    if len(words) != 2 * len(keys) or tuple(words[0::2]) != keys:
        return None
    try:
        return {key: int(value) for key, value in zip(words[0::2], words[1::2])}
    except ValueError:
        return None


def build(verilator, sources, entries, folder):
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, f"V{BENCH_TOP}")
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "--assert", "-j", "1",
               f"-GLAG_ENTRIES={entries}", "--top-module", BENCH_TOP, "-Mdir", objects] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "build.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        return binary, "reused, sources unchanged"
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    start = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {BUILD_SECONDS} s"
    if status != 0 or not os.path.isfile(binary):
        return None, f"verilator ended with {status}, see {folder}/build.log"
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary, f"verilator build in {time.time() - start:.0f} s"


def simulate(binary, arguments, stem):
    """Run one stream and return (problem, counts, trace lines)."""
    trace_path, log_path = f"{stem}.trace", f"{stem}.log"
    if os.path.exists(trace_path):
        os.remove(trace_path)
    command = [binary] + arguments.split() + [f"+trace={trace_path}"]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
        log, status = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired as error:
        log, status = error.stdout or "", f"a time-out after {RUN_SECONDS} s"
        if isinstance(log, bytes):
            log = log.decode(errors="replace")
    with open(log_path, "w") as handle:
        handle.write(log)
    problems = [line for line in log.splitlines() if re.search(r"%Error|%Warning|Assertion failed", line)]
    if status != 0 or problems or "compare done" not in log.splitlines():
        reason = problems[0] if problems else f"ended with {status} and no 'compare done' line"
        return f"{reason}, see {log_path}", None, None
    plan = parse_line(log, "plan", PLAN_KEYS)
    counts = parse_line(log, "counts", COUNT_KEYS)
    if plan is None or counts is None:
        return f"output not understood, see {log_path}", None, None

    # the whole stream went in and came out as planned and as the model expects
    wanted = {"accepted": plan["beats"], "taken": plan["results"] + plan["statuses"], "results": plan["results"],
              "statuses": plan["statuses"], "other": 0, "mismatches": 0, "unexpected": 0, "left": 0,
              "timed_out": 0}
    wrong = [f"{key} {counts[key]} not {value}" for key, value in wanted.items() if counts[key] != value]
    if wrong:
        return f"{', '.join(wrong)}, see {log_path}", counts, None

    if not os.path.isfile(trace_path):
        return f"{trace_path} missing", counts, None
    with open(trace_path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        if not TRACE_LINE.fullmatch(line):
            return f"{trace_path} line {number} unreadable", counts, None
    inputs = sum(1 for line in lines if line[0] == "I")
    if inputs != counts["accepted"] or len(lines) - inputs != counts["taken"]:
        return f"{trace_path} holds {inputs} input and {len(lines) - inputs} output beats", counts, None
    return None, counts, lines


def compare(entries, stream, arguments, old, new, folder):
    """Run one stream on the old and the new RTL and judge the traces."""
    name = f"compare/{entries}/{stream}"
    if old is None or new is None:
        return False, name, f"not run, no build with {entries} entries"
    stem = os.path.join(folder, f"{entries}_{stream}")
    start = time.time()
    old_problem, old_counts, old_lines = simulate(old, arguments, f"{stem}_old")
    new_problem, new_counts, new_lines = simulate(new, arguments, f"{stem}_new")
    seconds = time.time() - start
    if old_problem or new_problem:
        return False, name, "; ".join(f"{side} RTL {problem}" for side, problem in
                                      (("old", old_problem), ("new", new_problem)) if problem)

    figures = (f"in {new_counts['accepted']} out {new_counts['taken']} results {new_counts['results']} "
               f"edges {old_counts['edges']} {new_counts['edges']} stalls {old_counts['input_stalls']} "
               f"{new_counts['input_stalls']} holds {old_counts['output_holds']} {new_counts['output_holds']} "
               f"seconds {seconds:.1f}")
    if entries in TIMED_DEPTHS:
        kind, unit, old_beats, new_beats = "traces", "line", old_lines, new_lines
    else:
        kind, unit = "output data", "output beat"
        old_beats = [line.split()[2] for line in old_lines if line[0] == "O"]
        new_beats = [line.split()[2] for line in new_lines if line[0] == "O"]
    if old_beats != new_beats:
        index = next((index for index, (old_beat, new_beat) in enumerate(zip(old_beats, new_beats))
                      if old_beat != new_beat), min(len(old_beats), len(new_beats)))
        shown = [beats[index].strip() if index < len(beats) else "end" for beats in (old_beats, new_beats)]
        return False, name, (f"{kind} differ at {unit} {index + 1}, old '{shown[0]}' new '{shown[1]}', "
                             f"{figures}, see {stem}_old.trace")
    retimed = sum(1 for old_line, new_line in zip([line for line in old_lines if line[0] == "O"],
                                                  [line for line in new_lines if line[0] == "O"])
                  if old_line != new_line)
    for side in ("old", "new"):
        os.remove(f"{stem}_{side}.trace")
    return True, name, f"{kind} equal, {retimed} output beats retimed, {figures}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/rate/compare")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--old", required=True, help="folder of the old RTL files")
    parser.add_argument("--new", default="", help="folder of the new RTL files, by default the design's")
    parser.add_argument("--depths", default=" ".join(str(depth) for depth in DEPTHS))
    parser.add_argument("--only", default="", help="streams to keep, separated by spaces")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    os.chdir(ROOT)

    # inputs
    verilator = shutil.which(os.environ.get("VERILATOR", "verilator"))
    if not verilator:
        stop("compare/tools", "verilator not found")
    try:
        with open(args.design) as handle:
            files = json.load(handle)["files"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        stop("compare/design", f"{args.design} unreadable: {error}")
    try:
        depths = [int(word) for word in args.depths.split()]
    except ValueError:
        stop("compare/depths", f"'{args.depths}' is not a list of entry counts")
    unknown = [depth for depth in depths if depth not in DEPTHS]
    if unknown or not depths:
        stop("compare/depths", f"depths must be taken from {' '.join(map(str, DEPTHS))}")
    streams = STREAMS
    if args.only:
        keep = args.only.split()
        unknown = [name for name in keep if name not in [stream[0] for stream in STREAMS]]
        if unknown:
            stop("compare/streams", f"no stream named {' '.join(unknown)}")
        streams = [stream for stream in STREAMS if stream[0] in keep]
    rtl = {"old": rtl_paths(files, args.old), "new": rtl_paths(files, args.new)}
    missing = [path for paths in rtl.values() for path in paths + BENCH_FILES if not os.path.isfile(path)]
    if missing:
        stop("compare/files", f"missing {' '.join(sorted(set(missing)))}")
    for side in ("old", "new"):
        print(f"note: {side} RTL from {os.path.dirname(rtl[side][0])}")
    print(f"note: {len(streams)} streams at {' '.join(map(str, depths))} entries, {args.jobs} jobs", flush=True)

    # SRAM models: the kit's write ORs new data into the old word, so the copy writes it plainly
    models = os.path.join(args.build, "models")
    os.makedirs(models, exist_ok=True)
    model_paths = []
    for macro in MACROS:
        kit = os.path.join(args.flow_home, "platforms", "asap7", "verilog", f"{macro}.v")
        if not os.path.isfile(kit):
            stop("compare/models", f"{kit} missing")
        with open(kit) as handle:
            text = handle.read()
        fixed, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            stop("compare/models", f"{kit}: write statement not found")
        model_paths.append(os.path.join(models, f"{macro}.v"))
        with open(model_paths[-1], "w") as handle:
            handle.write(fixed)

    # one build for each side and depth
    targets = [(side, entries) for entries in depths for side in ("old", "new")]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        builds = dict(zip(targets, pool.map(
            lambda target: build(verilator, rtl[target[0]] + model_paths + BENCH_FILES, target[1],
                                 os.path.join(args.build, f"{target[0]}{target[1]}")), targets)))
    for (side, entries), (binary, text) in builds.items():
        if binary is None:
            report(False, f"compare/build/{side}/{entries}", text)
        else:
            print(f"note: build of the {side} RTL with {entries} entries {text}", flush=True)

    # runs
    runs = os.path.join(args.build, "runs")
    os.makedirs(runs, exist_ok=True)
    cases = [(entries, stream, arguments) for entries in depths for stream, arguments in streams]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for ok, name, text in pool.map(
                lambda case: compare(*case, builds[("old", case[0])][0], builds[("new", case[0])][0], runs), cases):
            report(ok, name, text)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
