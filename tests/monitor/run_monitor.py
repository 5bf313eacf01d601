#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join("tests", "monitor")
MONITOR_FILES = [os.path.join(HERE, name) for name in ("icg_model.sv", "cfm_monitor.sv", "cfm_monitor_bind.sv")]
MACROS = ("fakeram_256x64", "fakeram_256x128")

COMPOUND_LIMIT = 6
LAG_LIMIT = 8

# (count, item, closest approach, reason it never occurs with 10 slots)
NEVER = [
    ("waits", "slot-wait", "writeback_slack",
     "a slot comes round 10 allocations later, at I+10 or later, after the release of a write-back slot at its "
     "write-back edge I+7 and, without backpressure, after the packer take of a result or status slot by I+6"),
    ("fill_meets_read", "fill-meets-read", "fill_margin",
     "the last hit on a slot allocated at I reads it at I+9, and its next occupant fills it at I+11 at the earliest"),
]

# (write port, read port, edges from write to read): reachable, or the reason it never occurs, in edges of the
# pipeline table. The requirement asks for same-cycle and back-to-back reads, so a reachable "later" case is
# counted and not required.
NO_FILL_FORWARD = "W0 and W1 have no forward path, and the fill lands at edge 2, one edge before the operand read"
FILL_REWRITTEN = ("a miss reads its own fill one edge after it, and a hit reads a slot that W2 and W3 rewrote at "
                  "edge 7 of the previous issue, after its fill")
RESULT_ONLY_R3 = ("the packer reads R3 for result beats only, and a result slot is ready only once W3 writes it "
                  "at edge 7, after its fill at edge 2")
CASES = [
    ("W2", "R0", "same", None),
    ("W2", "R0", "next", None),
    ("W2", "R0", "later", None),
    ("W3", "R1", "same", None),
    ("W3", "R1", "next", None),
    ("W3", "R1", "later", None),
    ("W2", "R2", "same", None),
    ("W2", "R2", "next", None),
    ("W2", "R2", "later", None),
    ("W3", "R3", "same", None),
    ("W3", "R3", "next", None),
    ("W3", "R3", "later", None),
    ("W0", "R0", "same", NO_FILL_FORWARD),
    ("W0", "R0", "next", None),
    ("W0", "R0", "later", FILL_REWRITTEN),
    ("W1", "R1", "same", NO_FILL_FORWARD),
    ("W1", "R1", "next", None),
    ("W1", "R1", "later", FILL_REWRITTEN),
    ("W0", "R2", "same", "W0 has no forward path, and a status word makes its slot ready at edge 2, so the packer "
                         "takes the slot at edge 3 at the earliest"),
    ("W0", "R2", "next", None),
    ("W0", "R2", "later", None),
    ("W1", "R3", "same", "W1 has no forward path"),
    ("W1", "R3", "next", RESULT_ONLY_R3),
    ("W1", "R3", "later", RESULT_ONLY_R3),
]
REQUIRED = ("same", "next")

failed = False


def report(ok, name, text):
    global failed
    if not ok:
        failed = True
    print(f"{'pass' if ok else 'FAIL'} {name} {text}", flush=True)


def stop(name, text):
    report(False, name, text)
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def parse_counts(line):
    words = line.split()
    return {words[k]: int(words[k + 1]) for k in range(0, len(words) - 1, 2)}


def read_monitor(log):
    figures = {"pair": {}, "pair8": {}}
    for line in log.splitlines():
        if not line.startswith("monitor "):
            continue
        words = line.split()
        if words[1] in ("pair", "pair8"):
            write, read = words[2], words[3]
            figures[words[1]][f"{write}-{read}"] = parse_counts(" ".join(words[4:]))
        elif words[1] in ("compound", "lag", "slots", "ports"):
            figures[words[1]] = parse_counts(" ".join(words[2:]))
    return figures


def check_figures(figures):
    for key in ("compound", "lag", "slots", "ports"):
        if key not in figures:
            return f"no '{key}' line"
    for write, read, case, _ in CASES:
        for line in ("pair", "pair8"):
            if case not in figures[line].get(f"{write}-{read}", {}):
                return f"no {line} count of {write}-{read} {case}"
    wanted = {
        "compound": ("samples", "max", "max_at", "drains", "drains_at", "raw", "clean", "clean_max", "lost",
                     "unexpected", "final"),
        "lag": ("reads", "max", "lost", "final", "dropped"),
        "slots": ("waits", "refused", "refused_holds", "drain_holds", "held", "unexcused", "writeback_slack",
                  "fill_margin", "fill_meets_read"),
        "ports": ("errors", "order"),
    }
    for line, keys in wanted.items():
        for key in keys:
            if key not in figures[line]:
                return f"no {line} '{key}'"
    return None


def rtl_paths(files, folder):
    if not folder:
        return list(files)
    home = os.path.commonpath([os.path.dirname(path) for path in files])
    return [os.path.join(folder, os.path.relpath(path, home)) for path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/monitor/bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="", help="folder that replaces the one of the design's RTL files")
    parser.add_argument("--compound-limit", type=int, default=COMPOUND_LIMIT)
    parser.add_argument("--lag-limit", type=int, default=LAG_LIMIT)
    parser.add_argument("--only", default="", help="run names to keep, separated by spaces")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    os.chdir(ROOT)

    # inputs
    verilator = shutil.which(os.environ.get("VERILATOR", "verilator"))
    if not verilator:
        stop("monitor/tools", "verilator not found")
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        runs = list(bench["plusargs"])
        period = design["clocks"][0]["period_ns"]
        rtl = rtl_paths(design["files"], args.rtl)
    except (OSError, KeyError, IndexError, TypeError, ValueError) as error:
        stop("monitor/design", f"{args.design} unreadable: {error}")
    if args.only:
        keep = args.only.split()
        unknown = [name for name in keep if name not in [run_name(entry) for entry in runs]]
        if unknown:
            stop("monitor/runs", f"no bench run named {' '.join(unknown)}")
        runs = [entry for entry in runs if run_name(entry) in keep]
    if not runs:
        stop("monitor/runs", "no bench run selected")
    sources = rtl + MONITOR_FILES + bench["files"]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        stop("monitor/files", f"missing {' '.join(missing)}")
    print(f"note: {len(runs)} runs of {bench['top']} from {args.design}, +period_ns={period} added last, "
          f"RTL from {os.path.dirname(rtl[0]) if rtl else 'nowhere'}")
    if (args.compound_limit, args.lag_limit) != (COMPOUND_LIMIT, LAG_LIMIT):
        print(f"note: limits taken as {args.compound_limit} (compound) and {args.lag_limit} (lag), "
              f"not {COMPOUND_LIMIT} and {LAG_LIMIT}")

    # SRAM models: the kit's write ORs new data into the old word, so the copy writes it plainly
    models = os.path.join(args.build, "models")
    os.makedirs(models, exist_ok=True)
    for macro in MACROS:
        kit = os.path.join(args.flow_home, "platforms", "asap7", "verilog", f"{macro}.v")
        if not os.path.isfile(kit):
            stop("monitor/models", f"{kit} missing")
        with open(kit) as handle:
            text = handle.read()
        fixed, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            stop("monitor/models", f"{kit}: write statement not found")
        with open(os.path.join(models, f"{macro}.v"), "w") as handle:
            handle.write(fixed)
        sources.insert(len(rtl), os.path.join(models, f"{macro}.v"))

    # build, skipped when the sources and the command are unchanged
    objects = os.path.join(args.build, "obj")
    binary = os.path.join(objects, f"V{bench['top']}")
    command = [verilator, "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal",
               "--assert", "-j", "2", "--top-module", bench["top"], "-Mdir", objects] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(args.build, "build.stamp")
    built = os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest()
    if built:
        print(f"note: build of {args.build} reused, sources unchanged")
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        start = time.time()
        with open(os.path.join(args.build, "build.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.isfile(binary):
            stop("monitor/build", f"verilator exited with {status}, see {args.build}/build.log")
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())
        report(True, "monitor/build", f"verilator build in {time.time() - start:.0f} s")

    # runs
    results = {}
    os.makedirs(os.path.join(args.build, "runs"), exist_ok=True)
    for entry in runs:
        name = run_name(entry)
        log_path = os.path.join(args.build, "runs", f"{name}.log")
        start = time.time()
        try:
            done = subprocess.run([binary] + entry.split() + [f"+period_ns={period}"], capture_output=True,
                                  text=True, timeout=120)
            log, status = done.stdout + done.stderr, done.returncode
        except subprocess.TimeoutExpired as error:
            log, status = error.stdout or "", "timeout"
            if isinstance(log, bytes):
                log = log.decode(errors="replace")
        with open(log_path, "w") as handle:
            handle.write(log)
        bench_lines = [line for line in log.splitlines() if line.strip()
                       and not line.startswith(("monitor ", "- "))]
        problems = [line for line in bench_lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)]
        if status != 0 or problems or not bench_lines or bench_lines[-1] != "BENCH PASS":
            reason = problems[0] if problems else f"exit {status}, last line '{bench_lines[-1] if bench_lines else ''}'"
            report(False, f"monitor/run/{name}", f"{reason}, see {log_path}")
            continue
        figures = read_monitor(log)
        problem = check_figures(figures)
        if problem:
            report(False, f"monitor/parse/{name}", f"{problem}, see {log_path}")
            continue
        results[name] = figures
        report(True, f"monitor/run/{name}", f"BENCH PASS in {time.time() - start:.1f} s")

    # loop bounds
    for name, figures in results.items():
        compound = figures["compound"]
        ok = (compound["samples"] > 0 and compound["max"] <= args.compound_limit and compound["lost"] == 0
              and compound["unexpected"] == 0)
        report(ok, f"monitor/compound/{name}",
               f"max {compound['max']} limit {args.compound_limit} samples {compound['samples']} "
               f"with_drains {compound['drains']} raw {compound['raw']} clean {compound['clean']} "
               f"clean_max {compound['clean_max']} lost {compound['lost']} unexpected {compound['unexpected']} "
               f"final_angle {compound['final']}")
        lag = figures["lag"]
        ok = lag["reads"] > 0 and lag["max"] <= args.lag_limit and lag["lost"] == 0
        report(ok, f"monitor/lag/{name}",
               f"max {lag['max']} limit {args.lag_limit} reads {lag['reads']} lost {lag['lost']} "
               f"final_frame {lag['final']} dropped_by_reset {lag['dropped']}")
        slots = figures["slots"]
        report(slots["unexcused"] == 0, f"monitor/held/{name}",
               f"unexcused {slots['unexcused']} held {slots['held']} refused {slots['refused']} "
               f"holds {slots['refused_holds']} drain {slots['drain_holds']}")
        ports = figures["ports"]
        report(ports["errors"] == 0 and ports["order"] == 0, f"monitor/ports/{name}",
               f"errors {ports['errors']} order {ports['order']}")

    # largest compound figures, where they were seen
    if results:
        for key, what in (("max", "judged"), ("drains", "with drains"), ("raw", "raw")):
            name = max(results, key=lambda run: results[run]["compound"][key])
            compound = results[name]["compound"]
            where = f", sample accepted at edge {compound[key + '_at']}" if key + "_at" in compound else ""
            print(f"note: largest compound figure {what} {compound[key]} in {name}{where}")

    # hazards that 10 slots rule out
    for key, item, approach, reason in NEVER:
        for name, figures in results.items():
            print(f"count {name} {item} {figures['slots'][key]}")
        every = sum(figures["slots"][key] for figures in results.values())
        closest = min([figures["slots"][approach] for figures in results.values() if figures["slots"][approach] >= 0],
                      default=-1)
        report(bool(results) and every == 0, f"monitor/never/{item}",
               f"{every} over every run, {approach} {closest}, never: {reason}")

    # forwarding pairs
    for name, figures in results.items():
        for write, read, case, _ in CASES:
            pair = f"{write}-{read}"
            print(f"count {name} {pair} {case} {figures['pair'][pair][case]} tile8 {figures['pair8'][pair][case]}")
    if len(results) != len(runs):
        report(False, "monitor/cover", "not every run was counted")
    for write, read, case, reason in CASES:
        pair = f"{write}-{read}"
        item = f"monitor/cover/{pair}/{case}"
        every = sum(figures["pair"][pair][case] for figures in results.values())
        small = {name: figures["pair8"][pair][case] for name, figures in results.items()
                 if figures["pair8"][pair][case] > 0}
        total = sum(small.values())
        runs_hit = ", ".join(f"{name} {count}" for name, count in small.items()) or "no run"
        text = f"{total} with 8-pixel tiles ({runs_hit}), {every} with any tile size"
        if reason is not None:
            report(bool(results) and every == 0, item, f"{every} over every run, never: {reason}")
        elif case in REQUIRED:
            report(total > 0, item, text)
        else:
            print(f"note: {item} {text}, counted only")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
