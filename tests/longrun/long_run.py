#!/usr/bin/env python3
# =============================================================================
# long_run.py : the bench's long run, outside the sign-off bench's twelve
# =============================================================================

# test=queue_full fills the result queue against a stalled stream. It needs
# about 5.2 million core_clk cycles (266 windows at 19,459 cycles each), which
# does not fit the sign-off bench's 40-second budget for all its runs, so it
# runs here: the same bench file and RTL, built by Verilator with the kit's
# SRAM models and tests/longrun/kit_cells.sv in place of the kit's cell models.
#
# The run passes when it prints its QUEUE line once with at least 261 words
# drained, then BENCH PASS, with no BENCH FAIL, no Verilator error and exit 0.
# A second run, the fault run, releases the stream after 2,000 idle cycles
# instead of 60,000, before the queue has filled; it must fail on the drain
# check. A missing tool or file, a time-out or an unparsed result fails.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "netsim"))
from netsim import SRAM_MODELS, Failure, need  # noqa: E402  the kit SRAM models of the netlist runs

CELLS = os.path.join(HERE, "kit_cells.sv")
QUEUE_WORDS = 260
FAULT_IDLE = 2000
BUILD_JOBS = 4

QUEUE_SOURCE = "result_queue.sv"
SLOT_WRITES = {1: "buffer[1] <= arrival_word;", 2: "buffer[2] <= arrival_word;"}
ANNOTATED_LINE = re.compile(r"^([ %~])(\d{6,}) (.*)$")
ANNOTATED_POINT = re.compile(r"^([+-])(\d{6,})  point: type=(\w+) comment=(\S*) hier=(\S+)$")


def run(command, log, timeout, cwd):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failure(f"time-out after {timeout} s: {os.path.basename(command[0])}, log {log}")
    return result.returncode, time.time() - start


def build(out, timeout, coverage=False):
    if not shutil.which("verilator"):
        raise Failure("missing tool verilator")
    with open(need(os.path.join(ROOT, "design.json"))) as handle:
        design = json.load(handle)
    bench = design["bench"]
    models = [need(model) for model in SRAM_MODELS] + [need(CELLS)]
    rtl = [need(os.path.join(ROOT, path)) for path in design["files"]]
    benches = [need(os.path.join(ROOT, path)) for path in bench["files"]]
    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", f"-j", str(BUILD_JOBS),
               "--Mdir", obj, "--top-module", bench["top"], "-o", "bench",
               f"-I{ROOT}/rtl", f"-I{ROOT}/tb"]

    # Coverage of the RTL only
    # The control file goes ahead of every source, because Verilator applies a file rule only
    # to files read after it, and it names each path exactly as the command line does.
    if coverage:
        control = os.path.join(out, "rtl_only.vlt")
        with open(control, "w") as handle:
            handle.write("`verilator_config\n")
            for source in models + benches:
                handle.write(f'coverage_off -file "{source}"\n')
        command += ["--coverage-line", control]

    command += models + rtl + benches
    log = os.path.join(out, "build.log")
    status, seconds = run(command, log, timeout, ROOT)
    program = os.path.join(obj, "bench")
    if status != 0 or not os.path.isfile(program):
        raise Failure(f"Verilator build failed with {status}, log {log}")
    print(f"long_run: bench built in {seconds:.0f} s")
    return program, design["clocks"][0]["period_ns"]


def simulate(program, period, plusargs, log, timeout):
    command = [program, "+verilator+seed+1", "+test=queue_full"] + plusargs + [f"+period_ns={period}"]
    status, seconds = run(command, log, timeout, ROOT)
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    queue = [line for line in lines if line.startswith("QUEUE ")]
    fails = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
    passed = status == 0 and not fails and "BENCH PASS" in lines
    result = None
    if len(queue) == 1:
        fields = dict(re.findall(r"(\w+) (\S+)", queue[0][len("QUEUE "):]))
        keys = ("words", "drained_in", "limit", "stalled", "idle", "busy")
        if all(key in fields for key in keys):
            result = {key: fields[key] for key in keys}
    return passed, result, fails, seconds


def normal_run(program, period, out, timeout, plusargs=()):
    log = os.path.join(out, "queue_full.log")
    passed, result, fails, seconds = simulate(program, period, list(plusargs), log, timeout)
    for line in fails[:10]:
        print(line)
    if result is None:
        raise Failure(f"no parsable QUEUE line in {log}")
    print(f"long_run: test=queue_full in {seconds:.0f} s: {' '.join(f'{k} {v}' for k, v in result.items())}")
    if not passed:
        raise Failure(f"test=queue_full failed, log {log}")
    if int(result["words"]) < QUEUE_WORDS + 1 or result["busy"] != "1":
        raise Failure(f"QUEUE line shows {result['words']} words, busy {result['busy']}")


def fault_run(program, period, out, timeout):
    log = os.path.join(out, "queue_full_fault.log")
    passed, result, fails, seconds = simulate(program, period, [f"+stall_idle={FAULT_IDLE}"], log, timeout)
    print(f"long_run: fault run in {seconds:.0f} s, {len(fails)} failure lines, log {log}")
    if passed:
        raise Failure("the fault run passed with the stream released before the queue filled")
    if not any("words left within" in line for line in fails):
        raise Failure("the fault run failed, but not on the drain check")
    if result is None or int(result["words"]) > QUEUE_WORDS:
        raise Failure("the fault run's QUEUE line is missing or shows a full queue")
    print(f"long_run: fault run failed as it must: {fails[0]}")


# Coverage run
# With --coverage, test=queue_full runs once on a bench built with line coverage of
# the RTL, without the fault run. It must write read-buffer slots 1 and 2 of the result
# queue, which no run of the sign-off bench fills.
def read_points(data):
    points = {}
    with open(need(data), errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise Failure(f"{data} is not a Verilator coverage file")
    for line in lines[1:]:
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            raise Failure(f"unparsed line in {data}: {line[:80]!r}")
        try:
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            key = (fields["f"], int(fields["l"]), fields.get("n", ""), fields["t"], fields.get("o", ""))
        except (KeyError, ValueError):
            raise Failure(f"coverage point without file, line or type in {data}: {line[:80]!r}")
        points[key] = points.get(key, 0) + int(match.group(2))
    if not points:
        raise Failure(f"no coverage points in {data}")
    return points


def summary(points, files):
    counts = {}
    for (path, _, _, kind, _), hits in points.items():
        if os.path.basename(path) in files:
            total, covered = counts.get(kind, (0, 0))
            counts[kind] = (total + 1, covered + (hits > 0))
    return ", ".join(f"{kind} {covered} of {total}" for kind, (total, covered) in sorted(counts.items())) or "none"


def read_annotation(folder):
    found = [os.path.join(top, name) for top, _, names in os.walk(folder) for name in names
             if name == QUEUE_SOURCE]
    if len(found) != 1:
        raise Failure(f"{len(found)} annotated copies of {QUEUE_SOURCE} in {folder}, want 1")
    annotated = []
    with open(found[0], errors="replace") as handle:
        for text in handle.read().splitlines()[1:]:
            line = ANNOTATED_LINE.match(text)
            point = ANNOTATED_POINT.match(text)
            if point:
                if not annotated or annotated[-1][1] is None:
                    raise Failure(f"point without a counted line in {found[0]}: {text}")
                annotated[-1][2].append((point.group(3), point.group(4), int(point.group(2))))
            elif line:
                annotated.append([line.group(3), int(line.group(2)), []])
            elif text.startswith("        ") or not text.strip():
                annotated.append([text[8:], None, []])
            else:
                raise Failure(f"unparsed line in {found[0]}: {text[:80]!r}")
    if not any(count is not None for _, count, _ in annotated):
        raise Failure(f"no counted line in {found[0]}")
    return found[0], annotated


def coverage_check(data, out, timeout):
    if not shutil.which("verilator_coverage"):
        raise Failure("missing tool verilator_coverage")
    points = read_points(data)
    with open(need(os.path.join(ROOT, "design.json"))) as handle:
        rtl = {os.path.basename(path) for path in json.load(handle)["files"]}
    outside = sorted({path for path, *_ in points if os.path.basename(path) not in rtl})
    if outside:
        raise Failure(f"coverage points outside the RTL: {', '.join(outside[:3])}")
    print(f"long_run: RTL points hit: {summary(points, rtl)}")
    print(f"long_run: {QUEUE_SOURCE} points hit: {summary(points, {QUEUE_SOURCE})}")

    folder = os.path.join(out, "annotated")
    shutil.rmtree(folder, ignore_errors=True)
    status, _ = run(["verilator_coverage", "--annotate", folder, "--annotate-min", "1",
                     "--annotate-points", "--annotate-all", data],
                    os.path.join(out, "annotate.log"), timeout, ROOT)
    if status != 0:
        raise Failure(f"verilator_coverage failed with {status}, log {os.path.join(out, 'annotate.log')}")
    annotated_file, annotated = read_annotation(folder)

    print(f"long_run: {QUEUE_SOURCE} blocks, from {annotated_file}")
    for number, (source, count, marks) in enumerate(annotated, start=1):
        if count is None:
            continue
        kinds = " ".join(sorted({f"{kind}/{comment}" for kind, comment, _ in marks}))
        state = "hit " if count and all(hits for _, _, hits in marks) else "MISS"
        print(f"  {state} {number:4d} {count:9d}  {kinds:28s} {source.strip()}")

    misses = []
    for slot, statement in SLOT_WRITES.items():
        rows = [(number, count, marks) for number, (source, count, marks) in enumerate(annotated, start=1)
                if source.strip() == statement]
        if len(rows) != 1 or rows[0][1] is None or not rows[0][2]:
            raise Failure(f"slot {slot} write '{statement}' not found once with coverage points")
        number, count, marks = rows[0]
        hits = min(hits for _, _, hits in marks)
        print(f"long_run: read-buffer slot {slot} write, line {number}: {hits} hits")
        if hits == 0:
            misses.append(f"slot {slot} (line {number})")
    if misses:
        raise Failure(f"the run never wrote read-buffer {' and '.join(misses)}")


def coverage_run(out, timeout, data):
    if data is None:
        program, period = build(out, timeout, coverage=True)
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        print(f"long_run: {version}, coverage of the RTL only")
        data = os.path.join(out, "coverage.dat")
        if os.path.exists(data):
            os.remove(data)
        normal_run(program, period, out, timeout, [f"+verilator+coverage+file+{data}"])
    coverage_check(os.path.abspath(data), out, timeout)


def main():
    parser = argparse.ArgumentParser(description="The bench's long run test=queue_full in Verilator, "
                                                 "then its fault run.")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--coverage", action="store_true",
                        help="line and branch coverage of the RTL in one run, without the fault run")
    parser.add_argument("--coverage-data", help="check this coverage file instead of building and running")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    try:
        if arguments.coverage or arguments.coverage_data:
            coverage_run(out, arguments.timeout, arguments.coverage_data)
        else:
            program, period = build(out, arguments.timeout)
            normal_run(program, period, out, arguments.timeout)
            fault_run(program, period, out, arguments.timeout)
    except Failure as failure:
        print(f"LONG RUN FAIL: {failure}")
        return 1
    if arguments.coverage or arguments.coverage_data:
        print("LONG RUN COVERAGE PASS: both read-buffer slots of the result queue were written")
    else:
        print("LONG RUN PASS: test=queue_full passed, and its drain check failed on an early release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
