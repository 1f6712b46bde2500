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


def run(command, log, timeout, cwd):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failure(f"time-out after {timeout} s: {os.path.basename(command[0])}, log {log}")
    return result.returncode, time.time() - start


def build(out, timeout):
    if not shutil.which("verilator"):
        raise Failure("missing tool verilator")
    with open(need(os.path.join(ROOT, "design.json"))) as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = [need(model) for model in SRAM_MODELS] + [need(CELLS)]
    sources += [need(os.path.join(ROOT, path)) for path in design["files"] + bench["files"]]
    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", f"-j", str(BUILD_JOBS),
               "--Mdir", obj, "--top-module", bench["top"], "-o", "bench",
               f"-I{ROOT}/rtl", f"-I{ROOT}/tb"] + sources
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


def normal_run(program, period, out, timeout):
    log = os.path.join(out, "queue_full.log")
    passed, result, fails, seconds = simulate(program, period, [], log, timeout)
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


def main():
    parser = argparse.ArgumentParser(description="The bench's long run test=queue_full in Verilator, "
                                                 "then its fault run.")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    try:
        program, period = build(out, arguments.timeout)
        normal_run(program, period, out, arguments.timeout)
        fault_run(program, period, out, arguments.timeout)
    except Failure as failure:
        print(f"LONG RUN FAIL: {failure}")
        return 1
    print("LONG RUN PASS: test=queue_full passed, and its drain check failed on an early release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
