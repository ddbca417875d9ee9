#!/usr/bin/env python3
"""Four-state reset run of the ibf netlist in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
BENCH = "tests/fourstate/ibf_fourstate_tb.sv"
GATE_MODEL = "tests/power/sg13g2_slgcp_1.v"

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
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.relpath(log_path, ROOT)}: timed out after {timeout} s")
    if result.returncode != 0:
        raise CannotRun(f"{os.path.relpath(log_path, ROOT)}: exit code {result.returncode}")


def unknown_outputs(lines):
    """Control outputs that were seen unknown, with the first time of each."""
    first = {}
    for line in lines:
        match = re.match(r"ERROR ([\d.]+) ns: unknown control output: (.*)$", line)
        if not match:
            continue
        for name, value in re.findall(r"(\w+) ([01xzXZ]+)", match.group(2)):
            if re.search(r"[xzXZ]", value) and name not in first:
                first[name] = (float(match.group(1)), value)
    return first


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the netlist after reset.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--database", default="build/flow/final.odb")
    source.add_argument("--netlist", help="a Verilog netlist of ibf in kit cells, in place of the database's")
    parser.add_argument("--work", default="build/checks/fourstate")
    parser.add_argument("--result", default="build/checks/fourstate.json")
    arguments = parser.parse_args()

    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    design = arguments.netlist or arguments.database
    figures = {}
    try:
        with open(os.path.join(ROOT, "design.json")) as handle:
            clock = json.load(handle)["clocks"][0]
        if clock["port"] != "core_clk":
            raise CannotRun(f"design.json: the first clock is {clock['port']}, not core_clk")
        period_ns = float(clock["period_ns"])

        # Netlist of the layout
        if arguments.netlist:
            netlist = os.path.join(ROOT, arguments.netlist)
            if not os.path.isfile(netlist):
                raise CannotRun(f"{arguments.netlist} not found")
        else:
            if not os.path.isfile(os.path.join(ROOT, arguments.database)):
                raise CannotRun(f"{arguments.database} not found")
            netlist = os.path.join(work, "ibf.v")
            say(f"netlist: writing {os.path.relpath(netlist, ROOT)} from {arguments.database}")
            run(["openroad", "-no_init", "-exit", "flow/checks/sim_netlist.tcl"], os.path.join(work, "netlist.log"),
                300, dict(os.environ, DATABASE=arguments.database, OUT=netlist))

        # Cell functions from Liberty
        # Icarus cannot compile the kit's cell models, so the cells are built
        # from their Liberty functions. The clock gate has none there.
        say("models: cells from the typical Liberty")
        cells = os.path.join(work, "sg13g2_cells.v")
        liberty = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
        run(["yosys", "-q", "-p", f"read_liberty -overwrite -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
            os.path.join(work, "cells.log"), 120)

        # Compile and run
        say("icarus: compiling")
        binary = os.path.join(work, "ibf_fourstate.vvp")
        models = [os.path.join(KIT, model) for model in SRAM_MODELS]
        missing = [model for model in models if not os.path.isfile(model)]
        if missing:
            raise CannotRun(f"missing model {missing[0]}")
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "ibf_fourstate_tb", "-o", binary, BENCH, cells, GATE_MODEL,
             *models, netlist], os.path.join(work, "compile.log"), 300)
        say("icarus: running from the all-unknown state")
        log_path = os.path.join(work, "run.log")
        run(["vvp", "-n", binary, f"+period_ns={period_ns:g}"], log_path, 600)
        with open(log_path) as handle:
            lines = [line.rstrip() for line in handle]
        for line in lines:
            if line.startswith("[") or line.startswith("FOURSTATE"):
                say("  " + line)

        # Compare the testbench's core_clk period with the design file's
        bench_period = re.search(r"^\[0 ns\] core_clk period ([\d.]+) ns$", "\n".join(lines), re.M)
        if not bench_period:
            raise CannotRun("the run printed no core_clk period")
        check(abs(float(bench_period[1]) - period_ns) < 1e-3,
              f"core_clk period: {float(bench_period[1]):g} ns in the testbench, {period_ns:g} ns in design.json")

        # Judge the run
        verdicts = [line for line in lines if line.startswith("FOURSTATE")]
        if not verdicts:
            raise CannotRun("the run printed no verdict")
        unknown = unknown_outputs(lines)
        errors = [line for line in lines if line.startswith("ERROR") and "unknown control output" not in line]
        events = len([line for line in lines if "unknown control output" in line])
        figures = {"unknown_outputs": sorted(unknown), "errors": len(errors)}
        check(not unknown, "no control output unknown after the resets"
              + "".join(f"; {name} {value} from {time_ns:.1f} ns" for name, (time_ns, value) in sorted(unknown.items())))
        for line in errors[:5]:
            check(False, line)
        check(verdicts[-1] == "FOURSTATE PASS" and not unknown and not errors and events == 0,
              f"bench verdict: {verdicts[-1]}")
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        check(False, f"cannot run: {error}")

    verdict = "FAIL" if failures else "PASS"
    result = os.path.join(ROOT, arguments.result)
    os.makedirs(os.path.dirname(result), exist_ok=True)
    with open(result, "w") as handle:
        json.dump({"check": "fourstate", "design": design, "simulator": "icarus", "verdict": verdict,
                   "figures": figures, "failures": failures}, handle, indent=2)
    say(f"four-state check: {verdict} in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
