#!/usr/bin/env python3
"""Standard-cell idle power of ibf against full load."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
IDLE_RATIO_MAX = 0.15
# Each measured run: the bench's test and the FIGURE lines around its steady part
RUNS = {
    "idle": {"test": "idle", "start": "idle_start_ns", "end": "idle_end_ns"},
    "workload": {"test": "workload", "start": "load_start_ns", "end": "load_end_ns"},
}
ANNOTATED_MIN = 0.95

GATE_MODEL = "tests/power/sg13g2_slgcp_1.v"
SRAM_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Verilator stops with an internal error in V3Localize when the netlist is
# traced inside this bench, so gate merging is turned off. The C++ is built
# without optimization because the runs are short and the build is long.
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-DFUNCTIONAL", "--x-initial", "unique",
                   "--x-assign", "unique", "--timescale", "1ns/1ps", "-fno-gate", "--trace-saif",
                   "--trace-underscore", "--top-module", "ibf_power_tb", "-MAKEFLAGS",
                   "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


failures = []


class CannotRun(Exception):
    pass


def say(message):
    print(message, flush=True)


def check(ok, message):
    say(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def run(command, log_path, timeout, env=None):
    """Run a command into its log, and stop the check when it fails."""
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.relpath(log_path, ROOT)}: timed out after {timeout} s")
    if result.returncode != 0:
        raise CannotRun(f"{os.path.relpath(log_path, ROOT)}: exit code {result.returncode}")
    return time.time() - started


def run_all(jobs, timeout):
    """Start (command, log, env) jobs together and wait for each."""
    started = time.time()
    running = []
    for command, log_path, env in jobs:
        log = open(log_path, "w")
        running.append((subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=env),
                        log, log_path))
    failed = []
    for process, log, log_path in running:
        try:
            process.wait(timeout=max(1, timeout - (time.time() - started)))
            if process.returncode:
                failed.append(f"{os.path.relpath(log_path, ROOT)}: exit code {process.returncode}")
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            failed.append(f"{os.path.relpath(log_path, ROOT)}: timed out after {timeout} s")
        log.close()
    if failed:
        raise CannotRun("; ".join(failed))
    return time.time() - started


def openroad_env(database, work, run_name=None):
    env = dict(os.environ, DATABASE=database, WORK=work)
    if run_name:
        env["RUN"] = run_name
    return env


def cell_models(work):
    """Cell functions from Liberty. The clock gate has none there, so its model is the project's."""
    path = os.path.join(work, "sg13g2_cells.v")
    liberty = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    run(["yosys", "-q", "-p", f"read_liberty -overwrite -ignore_miss_func {liberty}; write_verilog -noattr {path}"],
        os.path.join(work, "cells.log"), 120)
    return path


def build(work, sources, jobs):
    """Build the gate-level bench unless its sources are unchanged."""
    binary = os.path.join(work, "obj", "ibf_power_tb")
    digest = hashlib.sha256(" ".join(VERILATOR_FLAGS).encode())
    for source in sources:
        with open(os.path.join(ROOT, source), "rb") as handle:
            digest.update(source.encode() + handle.read())
    stamp = os.path.join(work, "build.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        say("bench: up to date")
        return binary
    if os.path.isfile(stamp):
        os.remove(stamp)
    say("bench: building with Verilator, log in " + os.path.relpath(os.path.join(work, "build.log"), ROOT))
    command = ["verilator", *VERILATOR_FLAGS, "-j", str(jobs), "--Mdir", os.path.join(work, "obj"),
               "-o", "ibf_power_tb", *sources]
    seconds = run(command, os.path.join(work, "build.log"), 900)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    say(f"bench: built in {seconds:.0f} s")
    return binary


def bench_result(log_path, names):
    """The run's verdict and its window figures."""
    with open(log_path) as handle:
        lines = [line.rstrip() for line in handle if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line or line.startswith("ERROR") for line in lines):
        detail = [line for line in lines if "ERROR" in line or "BENCH" in line][:5] or lines[-3:]
        raise CannotRun(f"{os.path.relpath(log_path, ROOT)}: the bench did not pass: " + " | ".join(detail))
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", "\n".join(lines), re.M))
    missing = [name for name in names if name not in figures]
    if missing:
        raise CannotRun(f"{os.path.relpath(log_path, ROOT)}: no FIGURE {missing[0]}")
    return [float(figures[name]) for name in names]


def window_saif(raw_path, path, start_ns, end_ns):
    """Count the SAIF over the capture window only.

    Verilator starts DURATION and T0 at time zero, although tracing starts at
    the window, so both are set to the window here. It also counts the first
    value of a net that is high as a transition, so a net that stays high over
    the whole window gets no transition.
    """
    window = round((end_ns - start_ns) * 1000)
    times = re.compile(r"\(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")

    def count(match):
        high, floating, unknown, _, toggles = (int(value) for value in match.groups())
        if high + floating + unknown > window:
            raise CannotRun(f"{raw_path}: a net is high, floating or unknown longer than the window")
        if high == window and toggles == 1:
            toggles = 0
        return f"(T0 {window - high - floating - unknown}) (T1 {high}) (TZ {floating}) (TX {unknown}) " \
               f"(TB {match.group(4)}) (TC {toggles})"

    durations = 0
    with open(raw_path) as source, open(path, "w") as target:
        for line in source:
            if line.startswith("(TIMESCALE") and line.split()[1] != "1ps)":
                raise CannotRun(f"{raw_path}: timescale {line.strip()}, 1ps expected")
            if line.startswith("(DURATION"):
                durations += 1
                line = f"(DURATION {window})\n"
            elif "(T0 " in line:
                line = times.sub(count, line)
            target.write(line)
    if durations != 1:
        raise CannotRun(f"{raw_path}: {durations} DURATION lines")


def power_figures(work, run_name):
    """Standard-cell power in mW and the annotated share of pins."""
    with open(os.path.join(work, f"{run_name}_power.json")) as handle:
        groups = json.load(handle)
    total = groups["Total"]["total"]
    cells = total - groups["Macro"]["total"] - groups["Pad"]["total"]
    with open(os.path.join(work, f"{run_name}_annotation.txt")) as handle:
        text = handle.read()
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise CannotRun(f"{run_name}_annotation.txt: no pin counts")
    share = int(annotated[1]) / (int(annotated[1]) + int(unannotated[1]))
    with open(os.path.join(work, f"{run_name}_parasitics.txt")) as handle:
        parasitics = handle.read().strip()
    with open(os.path.join(work, f"{run_name}_core_period.txt")) as handle:
        core_period = float(handle.read())
    return {"cells_mw": 1e3 * cells, "total_mw": 1e3 * total, "macro_mw": 1e3 * groups["Macro"]["total"],
            "annotated_share": share, "parasitics": parasitics, "core_period_ns": core_period}


def measure(arguments, work, runs):
    database = arguments.database
    if not os.path.isfile(os.path.join(ROOT, database)):
        raise CannotRun(f"{database} not found")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]

    # Netlist and parasitics from the layout
    say(f"views: netlist and typical parasitics of {database}")
    netlist_env = dict(os.environ, DATABASE=database, OUT=os.path.join(work, "ibf.v"))
    seconds = run_all([(["openroad", "-no_init", "-exit", "flow/checks/sim_netlist.tcl"],
                        os.path.join(work, "netlist.log"), netlist_env),
                       (["openroad", "-no_init", "-exit", "flow/checks/power_parasitics.tcl"],
                        os.path.join(work, "parasitics.log"), openroad_env(database, work))], 600)
    say(f"views: done in {seconds:.0f} s")

    # Gate-level bench
    models = [os.path.join(KIT, model) for model in SRAM_MODELS]
    missing = [model for model in models if not os.path.isfile(model)]
    if missing:
        raise CannotRun(f"missing model {missing[0]}")
    cells = cell_models(work)
    sources = [os.path.relpath(path, ROOT) for path in models + [cells]]
    sources += [GATE_MODEL, os.path.relpath(os.path.join(work, "ibf.v"), ROOT), *design["bench"]["files"],
                "tests/power/ibf_power_tb.sv"]
    binary = build(work, sources, arguments.jobs)

    # Plain runs give the windows
    say("runs: " + ", ".join(f"{name} (+test={run['test']})" for name, run in runs.items()) + " without capture")
    jobs = [([binary, f"+test={run['test']}", f"+period_ns={period_ns:g}"], os.path.join(work, f"{name}_plain.log"), None)
            for name, run in runs.items()]
    seconds = run_all(jobs, 600)
    windows = {name: bench_result(os.path.join(work, f"{name}_plain.log"), [run["start"], run["end"]])
               for name, run in runs.items()}
    for name, (start, end) in windows.items():
        say(f"runs: {name} passed, window {start:.0f} to {end:.0f} ns")
    say(f"runs: done in {seconds:.0f} s")

    # Capture the activity over each window
    say("capture: the same runs with SAIF over the windows")
    jobs = []
    for name, (start, end) in windows.items():
        raw = os.path.join(work, f"{name}_raw.saif")
        if os.path.isfile(raw):
            os.remove(raw)
        jobs.append(([binary, f"+test={runs[name]['test']}", f"+period_ns={period_ns:g}", f"+activity_file={raw}",
                      f"+activity_start_ns={start:g}", f"+activity_end_ns={end:g}"],
                     os.path.join(work, f"{name}_capture.log"), None))
    seconds = run_all(jobs, 600)
    for name, (start, end) in windows.items():
        raw = os.path.join(work, f"{name}_raw.saif")
        if not os.path.isfile(raw):
            raise CannotRun(f"{name}: no SAIF written")
        window_saif(raw, os.path.join(work, f"{name}.saif"), start, end)
    say(f"capture: done in {seconds:.0f} s")

    # Power at the typical corner
    say("power: report_power at typ_1p20V_25C")
    for name in runs:
        for suffix in ("power.json", "power.txt", "annotation.txt", "parasitics.txt", "core_period.txt"):
            if os.path.isfile(os.path.join(work, f"{name}_{suffix}")):
                os.remove(os.path.join(work, f"{name}_{suffix}"))
    jobs = [(["openroad", "-no_init", "-exit", "flow/checks/power_report.tcl"], os.path.join(work, f"{name}_power.log"),
             openroad_env(database, work, name)) for name in runs]
    seconds = run_all(jobs, 600)
    say(f"power: done in {seconds:.0f} s")
    return {name: power_figures(work, name) for name in runs}, windows, period_ns


def main():
    parser = argparse.ArgumentParser(description="Idle power of the standard cells against full load.")
    parser.add_argument("--database", default="build/flow/final.odb")
    parser.add_argument("--runs", help="JSON of the idle and workload runs, in place of the bench's own")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--result", default="build/checks/power.json")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    arguments = parser.parse_args()

    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    figures = {}
    started = time.time()
    try:
        runs = RUNS
        if arguments.runs:
            with open(os.path.join(ROOT, arguments.runs)) as handle:
                runs = json.load(handle)
            if sorted(runs) != sorted(RUNS) or any(sorted(run) != ["end", "start", "test"] for run in runs.values()):
                raise CannotRun(f"{arguments.runs}: idle and workload, each with test, start and end, expected")
        power, windows, period_ns = measure(arguments, work, runs)
        for name, values in power.items():
            say(f"{name}: {values['cells_mw']:.3f} mW in standard cells ({values['macro_mw']:.3f} mW in SRAMs), "
                f"{100 * values['annotated_share']:.1f}% of pins annotated, parasitics {values['parasitics']}")

        # The bench ran at design.json's period and the power report at the constraints'
        periods = sorted({values["core_period_ns"] for values in power.values()})
        check(len(periods) == 1 and abs(periods[0] - period_ns) < 1e-4,
              f"core_clk period: {' and '.join(f'{period:g}' for period in periods)} ns in the constraints, "
              f"{period_ns:g} ns in design.json")
        for name, values in power.items():
            check(values["parasitics"] == "extracted",
                  f"{name}: parasitics {values['parasitics']} (extracted from the routed layout needed)")
            check(values["annotated_share"] >= ANNOTATED_MIN,
                  f"{name}: {100 * values['annotated_share']:.1f}% of pins annotated (at least {100 * ANNOTATED_MIN:.0f}%)")
        ratio = power["idle"]["cells_mw"] / power["workload"]["cells_mw"]
        figures = {"idle_mw": round(power["idle"]["cells_mw"], 4), "load_mw": round(power["workload"]["cells_mw"], 4),
                   "idle_ratio_pct": round(100 * ratio, 2),
                   "idle_window_ns": windows["idle"], "load_window_ns": windows["workload"]}
        check(ratio <= IDLE_RATIO_MAX,
              f"idle {100 * ratio:.1f}% of full load in standard cells (at most {100 * IDLE_RATIO_MAX:.0f}%)")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        check(False, f"cannot run: {error}")

    verdict = "FAIL" if failures else "PASS"
    result = os.path.join(ROOT, arguments.result)
    os.makedirs(os.path.dirname(result), exist_ok=True)
    with open(result, "w") as handle:
        json.dump({"check": "power", "database": arguments.database, "runs": arguments.runs or "bench",
                   "verdict": verdict, "figures": figures, "failures": failures}, handle, indent=2)
    say(f"power check: {verdict} in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
