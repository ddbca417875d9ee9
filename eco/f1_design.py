#!/usr/bin/env python3
"""Write the design description of the ECO 1 sign-off configuration.

It is design.json with the RTL, the bench and the bench's data taken from
the patched copy that make eco-rtl builds. The specification, the model and
the flow stay the project's own.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", default="build/eco/patched", help="the patched copy, relative to the project")
    parser.add_argument("--out", default="build/eco/ibf_eco1.json")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        new = os.path.join(args.copy, path)
        if not os.path.exists(new):
            sys.exit(f"f1_design: {new} is missing; run make eco-rtl first")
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
    print(f"f1_design: wrote {args.out}, RTL and bench from {args.copy}")


if __name__ == "__main__":
    main()
