#!/usr/bin/env python3
"""Port paths of the ibf Liberty against the final layout's own timing."""

import argparse
import os
import re
import subprocess
import sys

PATH_LINE = re.compile(r"^path (input|output) (\S+) (max|min) (?:delay (\S+) )?slack (\S+)$", re.M)


def run(command, environment, log):
    print(f"views-liberty: {' '.join(command)}, log in {log}", flush=True)
    with open(log, "w") as out:
        result = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=900)
    with open(log) as text:
        output = text.read()
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} stopped with code {result.returncode}, see {log}")
    return {(direction, port, side): (delay, float(slack))
            for direction, port, side, delay, slack in PATH_LINE.findall(output)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input-port", default="rx_data[0]")
    parser.add_argument("--output-port", default="tx_data[0]")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    views = os.environ.get("VIEWS_OUT", "build/flow/views")
    work = views + "_work"
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, INPUT_PORT=args.input_port, OUTPUT_PORT=args.output_port)
    expected = [(direction, port, side) for direction, port in (("input", args.input_port), ("output", args.output_port))
                for side in ("max", "min")]

    rows = []
    for corner in args.corners:
        environment["CORNER"] = corner
        try:
            layout = run(["openroad", "-no_init", "-exit", "flow/views_path_layout.tcl"], environment,
                         f"{work}/liberty_layout_{corner}.log")
            model = run(["sta", "-no_init", "-exit", "flow/views_path_model.tcl"], environment,
                        f"{work}/liberty_model_{corner}.log")
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  {corner}: {error}")
            return 1
        for key in expected:
            if key not in layout or key not in model:
                print(f"FAIL  {corner}: no {key[2]} path for {key[1]} in the {'layout' if key not in layout else 'Liberty'} session")
                return 1
            rows.append((corner, *key, layout[key][0], layout[key][1], model[key][1]))

    # Slack of each path with the hand-off budgets, on the layout and through the Liberty
    print()
    print(f"{'corner':6} {'path':24} {'check':5} {'budget':>9} {'layout':>9} {'Liberty':>9} {'Liberty-layout':>15}")
    for corner, direction, port, side, delay, layout, model in rows:
        check = "setup" if side == "max" else "hold"
        print(f"{corner:6} {direction + ' ' + port:24} {check:5} {float(delay):9.4f} {layout:9.4f} {model:9.4f} "
              f"{model - layout:+15.4f}")
    print("\nviews-liberty: slack in ns; budget is the port delay against the ideal clock edge at the port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
