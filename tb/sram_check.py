#!/usr/bin/env python3
# Kit SRAM pin timing check runs

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_bench import KIT, KIT_MODELS, ROOT  # noqa: E402

CHECK_FILE = "tb/ibf_sram_check.sv"

# Count four single-port and three two-port macros
PORTS = 10

VIOLATION = re.compile(r"SRAM VIOLATION (\S+) port (\w) pin (\w+) at ([0-9.]+) ns")
SUMMARY = re.compile(r"SRAM CHECK: (\d+) ports, (\d+) armed, (\d+) violations")


def build(design, random_sync, jobs):
    bench = design["bench"]
    files = list(design["files"])
    if random_sync:
        files = [f for f in files if os.path.basename(f) != "ibf_sync.sv"] + ["tb/ibf_sync_random.sv"]
    target = os.path.join(ROOT, "build", "tb", "sram_check_random" if random_sync else "sram_check")
    models = [os.path.join(KIT, m) for m in KIT_MODELS]
    missing = [m for m in models if not os.path.isfile(m)]
    if missing:
        sys.exit("missing kit model " + missing[0])
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-DFUNCTIONAL", "--x-initial", "unique",
               "--x-assign", "unique",
               "--top-module", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps"),
               "-j", str(jobs), "--Mdir", target, "-o", "ibf_tb"]
    command += models + files + bench["files"] + [CHECK_FILE]
    print("building in", os.path.relpath(target, ROOT), flush=True)
    started = time.time()
    log_path = target + "_build.log"
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("build failed, see " + os.path.relpath(log_path, ROOT))
    print("built in %.0f s" % (time.time() - started), flush=True)
    return os.path.join(target, "ibf_tb")


def judge(returncode, output):
    # Drop Verilator's own report and notes
    lines = [line for line in output.strip().splitlines() if not line.startswith("- ") and not line.startswith("-Info")]
    violations = [VIOLATION.search(line).groups() for line in lines if VIOLATION.search(line)]
    summaries = [SUMMARY.search(line) for line in lines if SUMMARY.search(line)]
    bench_lines = [line for line in lines if not SUMMARY.search(line)]
    failed = [line for line in lines if "BENCH FAIL" in line or line.startswith("ERROR") or "%Error" in line]

    problems = []
    if returncode != 0:
        problems.append("exit code %d" % returncode)
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        problems.append("no final BENCH PASS")
    if len(summaries) != 1:
        problems.append("no check summary")
    else:
        ports, armed, counted = (int(value) for value in summaries[0].groups())
        if ports != PORTS or armed != PORTS:
            problems.append("check saw %d ports, %d armed, expected %d" % (ports, armed, PORTS))
        if counted != len(violations):
            problems.append("check counted %d violations, printed %d" % (counted, len(violations)))
    passed = not problems and not failed and not violations
    return passed, violations, failed + problems or lines[-3:]


def run(binary, plusargs, period_ns, timeout):
    # Keep going past the first $error so that every violation is counted
    command = [binary] + plusargs.split() + ["+period_ns=%g" % period_ns, "+verilator+error+limit+1000000"]
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, time.time() - started, [], ["timed out after %d s" % timeout]
    passed, violations, detail = judge(result.returncode, result.stdout + result.stderr)
    return passed, time.time() - started, violations, detail


def main():
    parser = argparse.ArgumentParser(description="Build the testbench with the kit SRAM pin check and make its runs.")
    parser.add_argument("runs", nargs="*", help="plusargs of one run, quoted; default: the runs in the design file")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design file")
    parser.add_argument("--period-ns", type=float, help="core_clk period; default: the design file's first clock")
    parser.add_argument("--random-sync", action="store_true", help="use tb/ibf_sync_random.sv for ibf_sync")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and parallel runs")
    parser.add_argument("--timeout", type=int, default=120, help="seconds allowed for one run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    period_ns = arguments.period_ns or design["clocks"][0]["period_ns"]
    runs = arguments.runs or design["bench"]["plusargs"]
    binary = build(design, arguments.random_sync, arguments.jobs)
    print("core_clk %g ns, %d runs, %d at a time" % (period_ns, len(runs), arguments.jobs), flush=True)

    # make the runs
    failures = 0
    total = 0.0
    counts = collections.Counter()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run, binary, plusargs, period_ns, arguments.timeout): plusargs for plusargs in runs}
        for future in concurrent.futures.as_completed(futures):
            plusargs = futures[future]
            passed, seconds, violations, detail = future.result()
            total += seconds
            print("%-32s %s  %6.2f s  %d violations" % (plusargs, "PASS" if passed else "FAIL", seconds,
                                                        len(violations)), flush=True)
            if not passed:
                failures += 1
                for line in detail[:6]:
                    print("    " + line)
            for macro, port, pin, _ in violations:
                counts[(macro, port, pin)] += 1

    # sum the violations by pin
    if counts:
        print("violations by macro, port and pin:")
        for (macro, port, pin), count in sorted(counts.items()):
            print("  %6d  %s port %s %s" % (count, macro, port, pin))
    print("%d of %d runs passed, %.1f s of runs" % (len(runs) - failures, len(runs), total))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
