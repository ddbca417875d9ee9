#!/usr/bin/env python3
"""Write the design files of the 150 MHz grade.

The grade's copy gets design.json with the core_clk period and target of the
grade; the flow, the own checks and the bench of the copy read it there. The
sign-off configuration gets the same file with the RTL, the bench and the
bench's data taken from the copy, which holds release 1.1's function (the
ECO 1 patches). The specification and the model stay the project's own.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", type=float, required=True, help="core_clk period of the grade in ns")
    parser.add_argument("--copy", default="build/g150/work", help="the grade's copy, relative to the project")
    parser.add_argument("--out", default="build/g150/ibf_g150.json")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    core = design["clocks"][0]
    if core["port"] != "core_clk":
        sys.exit(f"g150_design: the first clock is {core['port']}, not core_clk")
    core["period_ns"] = args.period
    core["target_ns"] = args.period

    with open(os.path.join(args.copy, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    def moved(path):
        new = os.path.join(args.copy, path)
        if not os.path.exists(new):
            sys.exit(f"g150_design: {new} is missing")
        return new

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"g150_design: core_clk at {args.period} ns in {args.copy}/design.json and {args.out}")


if __name__ == "__main__":
    main()
