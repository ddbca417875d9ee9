#!/usr/bin/env python3
# Tied clock gates carried into the scan netlist

import os
import re
import subprocess
import sys

SYNTHESIZED = "build/flow/netlist.v"
SCAN = "build/scan-final/ibf_scan.v"
GATE = re.compile(r"^\s*sg13g2_slgcp_1\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
ENABLE = re.compile(r"\.SCE\(\s*([^()]*?)\s*\)")


def gates(text):
    for match in GATE.finditer(text):
        enable = ENABLE.search(match.group(2))
        yield match.group(1).lstrip("\\").strip(), enable.group(1) if enable else None, match.span(2)


def main():
    # Rerun the netlist step
    os.makedirs("build/flow/logs", exist_ok=True)
    print(f"carry: writing {SYNTHESIZED}, log in build/flow/logs/fault_netlist.log", flush=True)
    with open("build/flow/logs/fault_netlist.log", "w") as log:
        if subprocess.run(["yosys", "-c", "flow/connect_scan_enable.tcl"], stdout=log, stderr=subprocess.STDOUT).returncode:
            print("carry: the netlist step FAILED", flush=True)
            return 1

    with open(SYNTHESIZED) as handle:
        tied = {name for name, enable, _ in gates(handle.read()) if enable != "scan_en"}
    print(f"carry: {len(tied)} clock gates of {SYNTHESIZED} have SCE off scan_en", flush=True)
    if not tied:
        return 1

    # Tie the same gates, and the clones the tree builder made of them, in the
    # netlist of the stitched layout. The chains exist only after placement,
    # so the netlist is edited in place of a new layout.
    with open(SCAN) as handle:
        text = handle.read()
    pieces = []
    last = 0
    count = 0
    for name, enable, (start, end) in gates(text):
        if re.sub(r"_clone_\d+$", "", name) not in tied or enable is None:
            continue
        pieces += [text[last:start], ENABLE.sub(".SCE(1'b0)", text[start:end])]
        last = end
        count += 1
    pieces.append(text[last:])
    print(f"carry: tied SCE low on {count} clock gates of {SCAN}", flush=True)

    # Write a new file, so that a linked copy of the build keeps its original
    temporary = SCAN + ".tied"
    with open(temporary, "w") as handle:
        handle.write("".join(pieces))
    os.replace(temporary, SCAN)
    return 0 if count else 1


if __name__ == "__main__":
    sys.exit(main())
