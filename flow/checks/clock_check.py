#!/usr/bin/env python3
"""Region insertion delay and skew of ibf."""

import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
INSERTION_MAX_NS = 2.7
SKEW_MAX_NS = {"core_clk": 0.6, "rf_clk": 0.5}
REGIONS = ("mac", "coef", "seq", "xbuf")
REGION_GATE = re.compile(r"u_gate_(" + "|".join(REGIONS) + r")\\?\.")

failures = []


def check(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def check_period(periods):
    """The core_clk period in the constraints that the trace read, against design.json's."""
    try:
        with open(os.path.join(ROOT, "design.json")) as handle:
            clock = json.load(handle)["clocks"][0]
        if clock["port"] != "core_clk":
            raise ValueError(f"the first clock is {clock['port']}, not core_clk")
        design = float(clock["period_ns"])
    except (OSError, ValueError, KeyError, IndexError) as error:
        check(False, f"core_clk period: design.json unreadable: {error!r}")
        return
    constraints = " and ".join(f"{period:g}" for period in sorted(periods)) or "no"
    check(len(periods) == 1 and abs(periods[0] - design) < 1e-4,
          f"core_clk period: {constraints} ns in the constraints, {design:g} ns in design.json")


def read_corner(path):
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 7 or header[:2] != ["#", "database"] or header[3] != "parasitics" \
                or header[5] != "core_clk_period_ns":
            raise ValueError(f"{path}: no database line with the core_clk period")
        rows = list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows:
        raise ValueError(f"{path}: no clock pins")
    return header[2], header[4], float(header[6]), rows


def group_of(row):
    """A core_clk region, a regional enable register, the other core_clk pins with or without a fine gate, or another clock."""
    clock = row["source"].removeprefix("port:")
    gates = row["gates"].split(",") if row["gates"] else []
    if clock != "core_clk":
        return clock
    if not gates and REGION_GATE.search(row["enables"]):
        return "enable"
    for gate in reversed(gates):
        match = REGION_GATE.search(gate)
        if match:
            return match.group(1)
    return "trunk_gated" if gates else "ungated"


def judge_corner(corner, database, parasitics, rows):
    print(f"corner {corner}, {database}, parasitics {parasitics}")
    check(parasitics == "extracted", f"{corner}: parasitics {parasitics} (extracted from the routed layout needed)")

    # Group the sinks and drop none
    groups = {}
    broken = []
    for row in rows:
        source = row["source"]
        clocks = row["clocks"].split(",") if row["clocks"] else []
        if not source.startswith("port:") or row["arrival_ns"] in ("", "-") or source[5:] not in clocks:
            broken.append(row["pin"])
            continue
        groups.setdefault(group_of(row), []).append(float(row["arrival_ns"]))
    check(not broken, f"{corner}: {len(rows) - len(broken)} of {len(rows)} clock pins traced to their clock port with an arrival"
          + (f"; not: {', '.join(broken[:5])}" if broken else ""))

    # Report each group
    print(f"      {'group':12} {'pins':>6} {'min ns':>8} {'max ns':>8} {'skew ns':>8}")
    figures = {}
    order = [*REGIONS, "trunk_gated", "ungated", "enable", "rf_clk", "pclk"]
    for name in order + sorted(set(groups) - set(order)):
        arrivals = groups.get(name)
        if not arrivals:
            continue
        low, high = min(arrivals), max(arrivals)
        print(f"      {name:12} {len(arrivals):6d} {low:8.3f} {high:8.3f} {high - low:8.3f}")
        figures[f"{name}_insertion_ns"] = round(high, 3)
        figures[f"{name}_skew_ns"] = round(high - low, 3)
    for name in (*REGIONS, "rf_clk"):
        check(name in groups, f"{corner}: {name} has clock pins")

    # Insertion to every pin, skew by clock
    worst = max((max(arrivals), name) for name, arrivals in groups.items()) if groups else (float("nan"), "-")
    figures["insertion_ns"] = round(worst[0], 3)
    check(worst[0] <= INSERTION_MAX_NS, f"{corner}: insertion {worst[0]:.3f} ns in {worst[1]} (at most {INSERTION_MAX_NS} ns)")
    # The regional enable registers sit on the trunk beside their gates by design,
    # so they are left out of the core_clk skew.
    core = [arrival for name in (*REGIONS, "trunk_gated", "ungated") for arrival in groups.get(name, [])]
    clocks = {"core_clk": core, "rf_clk": groups.get("rf_clk", [])}
    for clock, arrivals in clocks.items():
        skew = max(arrivals) - min(arrivals) if arrivals else float("nan")
        figures[f"{clock}_skew_ns"] = round(skew, 3)
        check(skew <= SKEW_MAX_NS[clock], f"{corner}: {clock} skew {skew:.3f} ns across {len(arrivals)} pins "
              f"(at most {SKEW_MAX_NS[clock]} ns)")
    return figures


def main():
    if len(sys.argv) < 3:
        print("usage: clock_check.py CORNER=SINKS.tsv [CORNER=SINKS.tsv ...] RESULT.json")
        return 2
    result_path = sys.argv[-1]
    figures = {}
    databases = set()
    periods = set()
    for argument in sys.argv[1:-1]:
        corner, _, path = argument.partition("=")
        print(f"reading {path}")
        try:
            database, parasitics, period, rows = read_corner(path)
            databases.add(database)
            periods.add(period)
            figures[corner] = judge_corner(corner, database, parasitics, rows)
        except (OSError, ValueError, KeyError) as error:
            check(False, f"{corner}: sinks unreadable: {error!r}")

    check_period(sorted(periods))

    check(len(databases) == 1, f"corners from one database: {', '.join(sorted(databases)) or 'none'}")
    verdict = "FAIL" if failures else "PASS"
    summary = {}
    for key in ("insertion_ns", "core_clk_skew_ns", "rf_clk_skew_ns"):
        values = [corner[key] for corner in figures.values() if key in corner]
        if values:
            summary[key] = max(values)
    os.makedirs(os.path.dirname(result_path) or ".", exist_ok=True)
    with open(result_path, "w") as handle:
        json.dump({"check": "clock", "database": ", ".join(sorted(databases)), "verdict": verdict, "worst": summary,
                   "corners": figures, "failures": failures}, handle, indent=2)
    print("worst over corners: " + ", ".join(f"{key} {value:.3f}" for key, value in summary.items()))
    print(f"clock check: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
