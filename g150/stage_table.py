#!/usr/bin/env python3
"""Stage slack of two builds side by side, as an RST table for a run record."""

import argparse
import os
import re
import sys

ROW = re.compile(r"^(slow|fast)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$")


def read_report(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            found = ROW.match(line)
            if found:
                rows[found[1]] = (float(found[2]), int(found[4]), float(found[5]), int(found[7]))
    if set(rows) != {"slow", "fast"}:
        sys.exit(f"stage_table: {path} has no slow and fast rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", nargs=2, action="append", metavar=("LABEL", "REPORTS"), required=True)
    parser.add_argument("--stages", default="cts route eco eco_fix",
                        help="stage names, or NAME=NAME,NAME for a stage named differently in each build")
    args = parser.parse_args()

    labels = [label for label, _ in args.build]
    print(".. list-table::\n   :header-rows: 1\n")
    header = ["stage", "mode", "corner"] + [f"{label} {kind}" for label in labels for kind in ("setup", "hold")]
    print("   * - " + "\n     - ".join(header))
    for stage in args.stages.split():
        label, _, names = stage.partition("=")
        names = names.split(",") if names else [label] * len(args.build)
        for mode in ("func", "shift"):
            reports = [read_report(os.path.join(folder, f"{name}_timing_{mode}.txt"))
                       for name, (_, folder) in zip(names, args.build)]
            for corner in ("slow", "fast"):
                cells = [label, mode, corner]
                for rows in reports:
                    setup, setup_failing, hold, hold_failing = rows[corner]
                    cells.append(f"{setup:+.3f} ({setup_failing})")
                    cells.append(f"{hold:+.3f} ({hold_failing})")
                print("   * - " + "\n     - ".join(cells))


if __name__ == "__main__":
    main()
