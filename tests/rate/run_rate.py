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
BENCH_FILES = [os.path.join("tests", "monitor", "icg_model.sv"), os.path.join("tests", "rate", "cfm_rate_tb.sv")]
BENCH_TOP = "cfm_rate_tb"
MACROS = ("fakeram_256x64", "fakeram_256x128")
BUILD_SECONDS = 600
RUN_SECONDS = 120

# (item, LAG_ENTRIES, pixels, angles, frames, tiles, least pairs per cycle, cycles derived for the window)
ITEMS = [
    ("14/workload", 14, 1024, 8, 16, 3, 0.982, 199893),
    ("14/tile16", 14, 16, 1, 16, 3, 0.875, 437),
    ("12/workload", 12, 1024, 8, 16, 3, 0.960, 204512),
]

COUNT_KEYS = ("samples", "first", "last", "results", "statuses", "status_errors", "order_errors", "other",
              "timed_out", "edges")
SETTING_KEYS = ("angles", "frames", "pixels", "mode")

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
    lines = [line for line in log.splitlines() if line.startswith(f"rate {tag} ")]
    if len(lines) != 1:
        return None
    words = lines[0].split()[2:]
    if len(words) != 2 * len(keys) or tuple(words[0::2]) != keys:
        return None
    try:
        return {key: int(value) for key, value in zip(words[0::2], words[1::2])}
    except ValueError:
        return None


def build(verilator, entries, sources, folder):
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, f"V{BENCH_TOP}")
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "--assert", "-j", "3",
               f"-GLAG_ENTRIES={entries}", "--top-module", BENCH_TOP, "-Mdir", objects] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "build.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"note: build of {folder} reused, sources unchanged")
        return binary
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
        report(False, f"rate/build/{entries}", f"verilator ended with {status}, see {folder}/build.log")
        return None
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    report(True, f"rate/build/{entries}", f"verilator build in {time.time() - start:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/rate/bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="", help="folder that replaces the one of the design's RTL files")
    parser.add_argument("--only", default="", help="items to keep, separated by spaces")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    os.chdir(ROOT)

    # inputs
    verilator = shutil.which(os.environ.get("VERILATOR", "verilator"))
    if not verilator:
        stop("rate/tools", "verilator not found")
    try:
        with open(args.design) as handle:
            rtl = rtl_paths(json.load(handle)["files"], args.rtl)
    except (OSError, KeyError, TypeError, ValueError) as error:
        stop("rate/design", f"{args.design} unreadable: {error}")
    items = ITEMS
    if args.only:
        keep = args.only.split()
        unknown = [name for name in keep if name not in [item[0] for item in ITEMS]]
        if unknown:
            stop("rate/items", f"no item named {' '.join(unknown)}")
        items = [item for item in ITEMS if item[0] in keep]
    sources = rtl + BENCH_FILES
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        stop("rate/files", f"missing {' '.join(missing)}")
    print(f"note: {len(items)} items, RTL from {os.path.dirname(rtl[0]) if rtl else 'nowhere'}")

    # SRAM models: the kit's write ORs new data into the old word, so the copy writes it plainly
    models = os.path.join(args.build, "models")
    os.makedirs(models, exist_ok=True)
    for macro in MACROS:
        kit = os.path.join(args.flow_home, "platforms", "asap7", "verilog", f"{macro}.v")
        if not os.path.isfile(kit):
            stop("rate/models", f"{kit} missing")
        with open(kit) as handle:
            text = handle.read()
        fixed, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            stop("rate/models", f"{kit}: write statement not found")
        with open(os.path.join(models, f"{macro}.v"), "w") as handle:
            handle.write(fixed)
        sources.insert(len(rtl), os.path.join(models, f"{macro}.v"))

    # one build for each depth
    binaries = {}
    for entries in sorted({item[1] for item in items}):
        binaries[entries] = build(verilator, entries, sources, os.path.join(args.build, f"entries{entries}"))

    # runs
    for name, entries, pixels, angles, frames, tiles, least, derived in items:
        item = f"rate/{name}"
        if binaries[entries] is None:
            report(False, item, f"not run, no build with {entries} entries")
            continue
        log_path = os.path.join(args.build, f"{name.replace('/', '_')}.log")
        command = [binaries[entries], f"+pixels={pixels}", f"+angles={angles}", f"+frames={frames}",
                   f"+tiles={tiles}"]
        start = time.time()
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
            log, status = done.stdout + done.stderr, done.returncode
        except subprocess.TimeoutExpired as error:
            log, status = error.stdout or "", f"a time-out after {RUN_SECONDS} s"
            if isinstance(log, bytes):
                log = log.decode(errors="replace")
        seconds = time.time() - start
        with open(log_path, "w") as handle:
            handle.write(log)
        problems = [line for line in log.splitlines() if re.search(r"%Error|%Warning|Assertion failed", line)]
        if status != 0 or problems or "rate done" not in log.splitlines():
            reason = problems[0] if problems else f"ended with {status} and no 'rate done' line"
            report(False, item, f"{reason}, see {log_path}")
            continue
        counts = parse_line(log, "counts", COUNT_KEYS)
        setting = parse_line(log, "setting", SETTING_KEYS)
        if counts is None or setting is None:
            report(False, item, f"output not understood, see {log_path}")
            continue

        # the engine ran the whole stream with the intended configuration
        pairs = pixels // 2
        wanted = {"samples": tiles * pairs * angles * frames, "results": tiles * pairs, "statuses": 6,
                  "status_errors": 0, "order_errors": 0, "other": 0, "timed_out": 0}
        wrong = [f"{key} {counts[key]} not {value}" for key, value in wanted.items() if counts[key] != value]
        wrong += [f"{key} {setting[key]} not {value}" for key, value in
                  (("angles", angles), ("frames", frames), ("pixels", pixels), ("mode", 0)) if setting[key] != value]
        if wrong:
            report(False, item, f"{', '.join(wrong)}, see {log_path}")
            continue

        # pairs per cycle from the first to the last sample beat accepted
        cycles = counts["last"] - counts["first"] + 1
        rate = counts["samples"] / cycles
        report(rate >= least, item,
               f"pairs_per_cycle {rate:.5f} least {least} samples {counts['samples']} cycles {cycles} "
               f"derived {derived} results {counts['results']} entries {entries} tiles {tiles} pixels {pixels} "
               f"angles {angles} frames {frames} seconds {seconds:.1f}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
