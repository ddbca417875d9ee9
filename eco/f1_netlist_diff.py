#!/usr/bin/env python3
# Cell and pin changes between two layout netlists

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2).strip()] = (match.group(1), pins)
    if not cells:
        sys.exit("no cells in " + path)
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the cells and pins that differ between two netlists.")
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--added", type=int, required=True, help="cells the change must add")
    parser.add_argument("--rewired", type=int, required=True, help="pins of start cells the change must move")
    arguments = parser.parse_args()

    start = read_netlist(arguments.start)
    result = read_netlist(arguments.result)
    print("netlist diff: %d cells in %s, %d in %s" % (len(start), arguments.start, len(result), arguments.result))
    added = sorted(set(result) - set(start))
    removed = sorted(set(start) - set(result))
    resized = sorted(name for name in set(start) & set(result) if start[name][0] != result[name][0])
    rewired = []
    for name in sorted(set(start) & set(result)):
        before, after = start[name][1], result[name][1]
        for pin in sorted(set(before) | set(after)):
            if before.get(pin) != after.get(pin):
                rewired.append((name, pin, before.get(pin), after.get(pin)))
    for name in added:
        print("added    %-28s %s" % (name, result[name][0]))
    for name in removed:
        print("removed  %-28s %s" % (name, start[name][0]))
    for name in resized:
        print("resized  %-28s %s -> %s" % (name, start[name][0], result[name][0]))
    for name, pin, before, after in rewired:
        print("rewired  %s/%s: %s -> %s" % (name, pin, before, after))

    failures = []
    if len(added) != arguments.added:
        failures.append("%d cells added, expected %d" % (len(added), arguments.added))
    if removed or resized:
        failures.append("%d cells removed and %d resized" % (len(removed), len(resized)))
    if len(rewired) != arguments.rewired:
        failures.append("%d pins rewired, expected %d" % (len(rewired), arguments.rewired))
    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print("PASS: %d cells added, %d pins of start cells rewired, nothing else changed" % (len(added), len(rewired)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
