#!/usr/bin/env python3
"""Footprint check: outline and every pin shape of a LEF against a reference LEF."""

import argparse
import re
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                numbers = tuple(round(float(value), 3) for value in words[1:5])
                pins[pin]["shapes"].append((layer, numbers))
    if size is None or not pins:
        sys.exit(f"footprint_check: {path} has no SIZE or no PIN")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()

    print(f"footprint_check: {args.lef} against {args.reference}")
    size, pins = read_lef(args.lef)
    reference_size, reference_pins = read_lef(args.reference)
    failures = []
    if size != reference_size:
        failures.append(f"size {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(reference_pins) - set(pins)):
        failures.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        failures.append(f"pin {name} not in the reference")
    moved = []
    for name in sorted(set(pins) & set(reference_pins)):
        pin, reference = pins[name], reference_pins[name]
        for key in ("direction", "use"):
            if pin[key] != reference[key]:
                failures.append(f"pin {name} {key} {pin[key]}, reference {reference[key]}")
        if pin["shapes"] != reference["shapes"]:
            moved.append(name)
            first = next((shape for shape in pin["shapes"] if shape not in reference["shapes"]), None)
            failures.append(f"pin {name} shapes differ, first {first}")

    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"footprint_check: FAIL, {len(failures)} differences, {len(moved)} pins moved")
        sys.exit(1)
    print(f"PASS  size {size[0]} x {size[1]} um, {len(pins)} pins with {shapes} shapes, layers and positions equal")


if __name__ == "__main__":
    main()
