#!/usr/bin/env python3
# Scan chain report with the F-1 flop in its chain

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Insert a flop into the chain report after its scan neighbour.")
    parser.add_argument("--chains", required=True, help="chain report of the start layout")
    parser.add_argument("--after", required=True, help="flop whose Q drives the new flop's SCD")
    parser.add_argument("--flop", required=True, help="the new flop")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        report = json.load(handle)
    found = [(chain, chain["flops"].index(arguments.after)) for chain in report["chains"]
             if arguments.after in chain["flops"]]
    if len(found) != 1:
        sys.exit("%s is in %d chains of %s" % (arguments.after, len(found), arguments.chains))
    if any(arguments.flop in chain["flops"] for chain in report["chains"]):
        sys.exit("%s is already chained" % arguments.flop)
    chain, index = found[0]
    chain["flops"].insert(index + 1, arguments.flop)
    chain["length"] += 1
    report["scan_flops"] += 1
    with open(arguments.out, "w") as handle:
        json.dump(report, handle, indent=1)
    print("scan chains: %s after %s at position %d of chain %d, now %d flops long"
          % (arguments.flop, arguments.after, index + 1, chain["chain"], chain["length"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
