#!/usr/bin/env python3
"""Share of gated flops in ibf."""

import csv
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GATED_SHARE_MIN = 0.90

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


def read_sinks(path):
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 7 or header[:2] != ["#", "database"] or header[5] != "core_clk_period_ns":
            raise ValueError(f"{path}: no database line with the core_clk period")
        rows = list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows:
        raise ValueError(f"{path}: no clock pins")
    return header[2], float(header[6]), rows


def main():
    if len(sys.argv) != 3:
        print("usage: gating_check.py SINKS.tsv RESULT.json")
        return 2
    sinks_path, result_path = sys.argv[1:]
    print(f"reading {sinks_path}")
    figures = {}
    database = None
    try:
        database, period, rows = read_sinks(sinks_path)
        print(f"database {database}")
        check_period([period])
        flops = [row for row in rows if row["kind"] == "flop"]
        untraced = [row["pin"] for row in rows if not row["source"].startswith("port:")]
        gated = [row for row in flops if row["gates"]]

        # Break the count down by clock port
        by_port = {}
        for row in flops:
            counts = by_port.setdefault(row["source"], [0, 0])
            counts[0] += 1
            counts[1] += bool(row["gates"])
        for port, (total, behind) in sorted(by_port.items()):
            print(f"info  {port}: {behind} of {total} flops behind a clock gate")

        check(not untraced, f"{len(rows) - len(untraced)} of {len(rows)} clock pins traced to a clock port"
              + (f"; not: {', '.join(untraced[:5])}" if untraced else ""))
        check(bool(flops), f"{len(flops)} flops")
        if flops:
            share = len(gated) / len(flops)
            figures = {"flops": len(flops), "gated_flops": len(gated), "gated_share_pct": round(100 * share, 2)}
            check(share >= GATED_SHARE_MIN, f"{len(gated)} of {len(flops)} flops gated "
                  f"({100 * share:.1f}%, at least {100 * GATED_SHARE_MIN:.0f}%)")
    except (OSError, ValueError, KeyError) as error:
        check(False, f"sinks unreadable: {error!r}")

    verdict = "FAIL" if failures else "PASS"
    os.makedirs(os.path.dirname(result_path) or ".", exist_ok=True)
    with open(result_path, "w") as handle:
        json.dump({"check": "gating", "database": database, "verdict": verdict, "figures": figures,
                   "failures": failures}, handle, indent=2)
    print(f"gating check: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
