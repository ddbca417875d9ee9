#!/usr/bin/env python3
"""Seed and rate runs of run r18 (the bench's model after a core reset, G-6).

Makes copies of the sources in build/r18, one for each bench variant, builds
each with tb/run_bench.py and runs the named tests over seeds, core_clk
periods and synchronizer models. Writes build/r18/runs.csv (one row a run)
and prints a summary table. Variants:

  old       the bench before run r18's model change (runs/r18_old_model.patch)
  new       the bench as committed
  old35     old, with reset_min at rf_clk 35 MHz (runs/r18_reset_min_35mhz.patch)
  new35     new, the same
  fault     new, on the RTL with tests/faults/kick_flip_after_core_reset.patch
  probe     old, printing the states of the directed case (runs/r18_probe.patch)
  race35    new35, printing the times where the rf-reset output monitor fails
            (runs/r18_race_probe.patch), for the two seeds of new35 that fail

The rf_clk rate of reset_min is fixed in the bench at 42 MHz, so the 35 MHz
runs need the patched copies. Nothing here is read by the sign-off flow.
"""

import argparse
import concurrent.futures
import csv
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "r18")

VARIANTS = {
    "old": ["runs/r18_old_model.patch"],
    "new": [],
    "old35": ["runs/r18_old_model.patch", "runs/r18_reset_min_35mhz.patch"],
    "new35": ["runs/r18_reset_min_35mhz.patch"],
    "fault": ["tests/faults/kick_flip_after_core_reset.patch"],
    "probe": ["runs/r18_old_model.patch", "runs/r18_probe.patch"],
    "race35": ["runs/r18_reset_min_35mhz.patch", "runs/r18_race_probe.patch"],
}
# Variants that make only the runs listed here: (model, period, test, seed)
ONLY = {
    "probe": [("plain", "7.14", "reset_pair", 1), ("plain", "6.66", "reset_pair", 1)],
    "race35": [("plain", "6.66", "reset_min", 4), ("plain", "6.66", "reset_min", 25)],
}
MODELS = {"plain": ("verilator", []), "random": ("random_sync", ["--random-sync"])}


def make_copy(variant):
    copy = os.path.join(OUT, variant)
    for name in ("rtl", "tb", "tests", "design.json"):
        path = os.path.join(copy, name)
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)
    os.makedirs(os.path.join(copy, "tests"), exist_ok=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    shutil.copytree(os.path.join(ROOT, "tb"), os.path.join(copy, "tb"))
    shutil.copytree(os.path.join(ROOT, "tests", "cases"), os.path.join(copy, "tests", "cases"))
    shutil.copy(os.path.join(ROOT, "design.json"), copy)
    for patch in VARIANTS[variant]:
        with open(os.path.join(ROOT, patch)) as handle:
            result = subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"r18_seeds: {patch} does not apply to {variant}: {result.stdout}{result.stderr}")
    return copy


def build(variant, model, jobs):
    copy = os.path.join(OUT, variant)
    folder, option = MODELS[model]
    log = os.path.join(copy, f"build_{model}.log")
    with open(log, "w") as handle:
        result = subprocess.run([sys.executable, "tb/run_bench.py", "--jobs", str(jobs)] + option + ["+test=idle"],
                                cwd=copy, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(copy, "build", "tb", folder, "ibf_tb")
    if not os.path.isfile(binary):
        sys.exit(f"r18_seeds: no bench binary for {variant} {model}, see {log}")
    return result.returncode


def run(job):
    variant, model, period, test, seed = job
    copy = os.path.join(OUT, variant)
    binary = os.path.join("build", "tb", MODELS[model][0], "ibf_tb")
    command = [binary, f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=copy, capture_output=True, text=True, timeout=300)
        lines = [line for line in (result.stdout + result.stderr).splitlines() if not line.startswith("- ")]
    except subprocess.TimeoutExpired:
        lines = ["timed out after 300 s"]
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not errors
    hits = next((line.split("] ", 1)[1] for line in lines if "core resets left both frames" in line), "")
    probes = [line for line in lines if line.startswith("PROBE")]
    return {"variant": variant, "model": model, "period_ns": period, "test": test, "seed": seed,
            "result": "PASS" if passed else "FAIL", "errors": len(errors),
            "first_error": errors[0] if errors else ("" if passed else (lines[-1] if lines else "no output")),
            "pair_hits": hits, "probe": " | ".join(probes[:4])}


def summary(rows, variants):
    print("# Written by runs/r18_seeds.py from build/r18/runs.csv: runs and failing seeds of each copy")
    print(f"{'variant':8} {'model':7} {'period':6} {'test':10} {'runs':>4} {'failed':>6}  failing seeds")
    for variant in variants:
        for model in MODELS:
            for period in ("7.14", "6.66"):
                for test in ("reset_pair", "reset_min"):
                    chosen = [r for r in rows if (r["variant"], r["model"], r["period_ns"], r["test"]) ==
                              (variant, model, period, test)]
                    if not chosen:
                        continue
                    failed = [str(r["seed"]) for r in chosen if r["result"] != "PASS"]
                    print(f"{variant:8} {model:7} {period:6} {test:10} {len(chosen):4} {len(failed):6}  "
                          f"{' '.join(failed)}".rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--variants", default="old,new,old35,new35,fault,probe,race35")
    parser.add_argument("--seeds", default="1-40", help="first-last")
    parser.add_argument("--workers", type=int, default=4, help="runs side by side")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of each build")
    parser.add_argument("--summary", action="store_true", help="print the table of build/r18/runs.csv and stop")
    arguments = parser.parse_args()
    if arguments.summary:
        with open(os.path.join(OUT, "runs.csv")) as handle:
            rows = list(csv.DictReader(handle))
        for row in rows:
            row["seed"] = int(row["seed"])
        summary(rows, list(dict.fromkeys(row["variant"] for row in rows)))
        return 0
    first, last = (int(n) for n in arguments.seeds.split("-"))
    variants = arguments.variants.split(",")
    for variant in variants:
        if variant not in VARIANTS:
            sys.exit(f"r18_seeds: unknown variant {variant}")
        make_copy(variant)

    builds = [(v, m) for v in variants for m in MODELS if v not in ONLY or m in {job[0] for job in ONLY[v]}]
    with concurrent.futures.ThreadPoolExecutor(arguments.workers) as pool:
        list(pool.map(lambda vm: build(vm[0], vm[1], arguments.jobs), builds))

    jobs = []
    for variant in variants:
        if variant in ONLY:
            jobs += [(variant,) + job for job in ONLY[variant]]
            continue
        for model in MODELS:
            for period in ("7.14", "6.66"):
                jobs.append((variant, model, period, "reset_pair", 1))
                jobs += [(variant, model, period, "reset_min", seed) for seed in range(first, last + 1)]
    with concurrent.futures.ThreadPoolExecutor(arguments.workers) as pool:
        rows = list(pool.map(run, jobs))

    path = os.path.join(OUT, "runs.csv")
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    summary(rows, variants)
    print(f"rows in {os.path.relpath(path, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
