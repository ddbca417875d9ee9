#!/usr/bin/env python3
"""Standard-cell Liberty with each input capacitance range at its nominal value.

The kit's views give each input pin a rise and fall capacitance range, and
OpenSTA loads late paths with the top of the range and early paths with its
bottom. Sign-off reads views in which the range is one value, the pin's rise
or fall capacitance, so the grade's flow reads copies made the same way and
repairs against the timing that sign-off measures.
"""

import argparse
import os
import re
import sys

CAPACITANCE = re.compile(r"\s*(rise|fall)_capacitance : ([0-9.eE+-]+);")
RANGE = re.compile(r"(\s*)(rise|fall)_capacitance_range \(([0-9.eE+-]+), ([0-9.eE+-]+)\);")
PIN = re.compile(r"\s*pin \(")


def nominal(text, name):
    lines = []
    values = {}
    ranges = 0
    for number, line in enumerate(text.splitlines(), 1):
        if PIN.match(line):
            values = {}
        found = CAPACITANCE.match(line)
        if found:
            values[found[1]] = found[2]
        found = RANGE.match(line)
        if found:
            edge = found[2]
            if edge not in values:
                sys.exit(f"liberty_nominal: {name}:{number}: {edge} capacitance range without a {edge} capacitance")
            low, high, value = float(found[3]), float(found[4]), float(values[edge])
            if not low <= value <= high:
                sys.exit(f"liberty_nominal: {name}:{number}: {edge} capacitance {value} outside its range")
            line = f"{found[1]}{edge}_capacitance_range ({values[edge]}, {values[edge]});"
            ranges += 1
        lines.append(line)
    return "\n".join(lines) + "\n", ranges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.liberty:
        with open(path) as handle:
            text, ranges = nominal(handle.read(), os.path.basename(path))
        if ranges == 0:
            sys.exit(f"liberty_nominal: {path} has no capacitance range")
        target = os.path.join(args.out, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        print(f"liberty_nominal: {ranges} ranges set to their nominal value in {target}")


if __name__ == "__main__":
    main()
