#!/usr/bin/env python3
"""Every port path of the ibf Liberty against the final layout's own timing."""

import argparse
import csv
import os
import subprocess
import sys

LIMIT = 0.005
TYPES = ("input setup", "input hold", "input recovery", "input removal", "output setup", "output hold")


def run(command, environment, log, paths):
    print(f"views-liberty: {' '.join(command)}, log in {log}", flush=True)
    if os.path.exists(paths):
        os.remove(paths)
    with open(log, "w") as out:
        result = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} stopped with code {result.returncode}, see {log}")
    if not os.path.exists(paths):
        raise RuntimeError(f"{command[0]} wrote no port paths, see {log}")
    return read_paths(paths)


def read_paths(path):
    """Worst slack and check role by port, side and clock, over both edges."""
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise RuntimeError(f"no port paths in {path}")
    worst = {}
    for row in rows:
        key = (row["port"], row["direction"], row["side"], row["clock"])
        slack = float(row["slack_ns"])
        if key not in worst or slack < worst[key][1]:
            worst[key] = (row["role"], slack)
    return worst


def check_type(direction, side, role):
    if role in ("recovery", "removal"):
        return f"input {role}"
    return f"{direction} {'setup' if side == 'max' else 'hold'}"


def compare(corner, layout, model):
    """Rows of both sessions, paths in one session only and internal paths."""
    rows, lonely, internal = [], [], []
    for key in sorted(set(layout) | set(model)):
        port, direction, side, clock = key
        if key not in model and clock == "-":
            internal.append(key)
        elif key not in layout or key not in model:
            lonely.append((key, "layout" if key in layout else "Liberty"))
        else:
            role = layout[key][0]
            rows.append((corner, port, direction, clock, check_type(direction, side, role),
                         layout[key][1], model[key][1], model[key][1] - layout[key][1]))
    return rows, lonely, internal


def print_table(corner, rows):
    print(f"\n{corner} corner: model slack minus layout slack in ns, positive is optimistic")
    print(f"{'check':15} {'ports':>5} {'worst optimism':>15} {'port':18} {'worst pessimism':>16} {'port':18}")
    for kind in TYPES:
        selected = [row for row in rows if row[4] == kind]
        if not selected:
            continue
        high = max(selected, key=lambda row: row[7])
        low = min(selected, key=lambda row: row[7])
        optimism = (f"{high[7]:.4f}", high[1]) if high[7] > 0 else ("none", "-")
        pessimism = (f"{-low[7]:.4f}", low[1]) if low[7] < 0 else ("none", "-")
        print(f"{kind:15} {len(selected):5} {optimism[0]:>15} {optimism[1]:18} {pessimism[0]:>16} {pessimism[1]:18}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty-dir", help="folder of ibf_<corner>.lib, the views folder unless given")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tag", default="", help="suffix of the work files of this run")
    args = parser.parse_args()

    views = os.environ.get("VIEWS_OUT", "build/flow/views")
    liberty_dir = args.liberty_dir or views
    work = views + "_work"
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, MODE=args.mode)

    failures = []
    counts = []
    all_rows = []
    for corner in args.corners:
        name = f"{args.mode}_{corner}{args.tag}"
        environment.update(CORNER=corner, LIBERTY=f"{liberty_dir}/ibf_{corner}.lib")
        try:
            layout = run(["openroad", "-no_init", "-exit", "flow/views_path_layout.tcl"],
                         dict(environment, PORT_PATHS=f"{work}/liberty_layout_{name}.tsv"),
                         f"{work}/liberty_layout_{name}.log", f"{work}/liberty_layout_{name}.tsv")
            model = run(["sta", "-no_init", "-exit", "flow/views_path_model.tcl"],
                        dict(environment, PORT_PATHS=f"{work}/liberty_model_{name}.tsv"),
                        f"{work}/liberty_model_{name}.log", f"{work}/liberty_model_{name}.tsv")
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  {corner}: {error}")
            return 1

        rows, lonely, internal = compare(corner, layout, model)
        all_rows += rows
        print_table(corner, rows)
        if internal:
            print(f"{len(internal)} paths end inside the block without a clock and have no Liberty arc: "
                  + ", ".join(f"{port} {side}" for port, direction, side, clock in internal))
        for (port, direction, side, clock), session in lonely:
            failures.append(f"{corner}: {direction} {port} {side} to {clock} has a path only in the {session} session")
        optimistic = [row for row in rows if row[7] > LIMIT]
        failures += [f"{corner}: {row[4]} of {row[1]} to {row[3]} is {row[7] * 1000:.1f} ps optimistic"
                     for row in sorted(optimistic, key=lambda row: -row[7])]
        counts.append(f"{corner} {len(optimistic)} optimistic, {len(lonely)} in one session only")

    # Keep every port's row
    table = f"{work}/liberty_ports_{args.mode}{args.tag}.tsv"
    with open(table, "w", newline="") as out:
        writer = csv.writer(out, delimiter="\t", lineterminator="\n")
        writer.writerow(["corner", "port", "direction", "clock", "check", "layout_ns", "model_ns", "model_minus_layout_ns"])
        for row in all_rows:
            writer.writerow([*row[:5], *(f"{value:.6f}" for value in row[5:])])
    print(f"\nviews-liberty: {len(all_rows)} port paths in {table}")

    if failures:
        for failure in failures[:20]:
            print(f"FAIL  {failure}")
        if len(failures) > 20:
            print(f"FAIL  and {len(failures) - 20} more")
        print(f"views-liberty: FAIL, paths more than {LIMIT * 1000:.0f} ps optimistic or in one session only: "
              + "; ".join(counts))
        return 1
    print(f"views-liberty: PASS, no port path more than {LIMIT * 1000:.0f} ps optimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
