#!/usr/bin/env python3
"""Fold the layout's own port timing into the ibf Liberty."""

import argparse
import csv
import re
import sys

DERATE = re.compile(r"^set_timing_derate\s+(.*)$")
GROUP = re.compile(r'^\s*(pin|timing|cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)'
                   r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|direction)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


def read_paths(path):
    """Worst slack by port, side, clock and edge from a write_port_paths table."""
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise ValueError(f"no port paths in {path}")
    slacks = {}
    for row in rows:
        key = (row["port"], row["side"], row["clock"], row["edge"])
        slack = float(row["slack_ns"])
        slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def read_derates(sdc):
    """Early and late derate that the top applies to the model's arcs."""
    derates = {"early": 1.0, "late": 1.0}
    with open(sdc) as text:
        for line in text:
            match = DERATE.match(line.strip())
            if not match:
                continue
            words = match.group(1).split()
            if len(words) != 2 or words[0] not in ("-early", "-late"):
                raise ValueError(f"{sdc}: unsupported derate: {line.strip()}")
            derates[words[0][1:]] = float(words[1])
    return derates


def offsets(layout, model, guard):
    """Slack the unfolded model gains over the layout, plus the guard, by path."""
    return {key: model[key] - layout[key] + guard for key in sorted(set(layout) & set(model))}


def fold(lines, shifts, derates, side, report):
    """Shift the check and clock-to-output tables by the measured offsets."""
    folded = []
    pin = table = None
    attributes = {}
    stack = []
    for line in lines:
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "pin":
                pin = name
            elif kind == "timing":
                attributes = {}
            else:
                table = kind
            folded.append(line)
            continue
        if line.strip().endswith("{"):
            stack.append("other")
        elif line.strip() == "}":
            if not stack:
                raise ValueError("unbalanced braces in the Liberty")
            closed = stack.pop()
            if closed == "pin":
                pin = None
            elif closed in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint",
                            "rise_transition", "fall_transition"):
                table = None
        attribute = ATTRIBUTE.match(line)
        if attribute:
            attributes[attribute.group(1)] = attribute.group(2)
        values = VALUES.match(line)
        if values and pin and table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            shift = table_shift(pin, attributes, table, shifts, derates, side, report)
            if shift is not None:
                numbers = [float(value) + shift for value in values.group(2).split(",")]
                line = values.group(1) + ",".join(f"{number:.5f}" for number in numbers) + values.group(3)
        folded.append(line)
    if stack:
        raise ValueError("unbalanced braces in the Liberty")
    return folded


def table_shift(pin, attributes, table, shifts, derates, side, report):
    """Shift of one table, or None where neither session has a path."""
    timing_type = attributes.get("timing_type", "")
    clock = attributes.get("related_pin")
    edge = "rise" if "rise" in table else "fall"
    if timing_type.startswith(("setup_", "hold_")):
        check = "max" if timing_type.startswith("setup_") else "min"
        offset = shifts.get((pin, check, clock, edge))
        report.append(("input " + ("setup" if check == "max" else "hold"), pin, clock, edge, offset))
        return offset

    if timing_type in ("rising_edge", "falling_edge"):
        # The top derates the table, so the shift is the offset divided by
        # the derate of the side this library is read for.
        offset = shifts.get((pin, side, clock, edge))
        if offset is None:
            shift = None
        elif side == "max":
            shift = offset / derates["late"]
        else:
            shift = -offset / derates["early"]
        report.append(("output " + ("setup" if side == "max" else "hold"), pin, clock, edge, shift))
        return shift
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="Liberty as write_timing_model wrote it")
    parser.add_argument("--layout", required=True, help="port paths of the layout")
    parser.add_argument("--model", required=True, help="port paths of the unfolded Liberty in a top")
    parser.add_argument("--sdc", required=True, help="hand-off constraints the top reads")
    parser.add_argument("--side", choices=("max", "min"), required=True,
                        help="analysis the library is read for, which sets its clock-to-output tables")
    parser.add_argument("--guard", type=float, default=0.001, help="pessimism added to every arc, ns")
    parser.add_argument("--library-name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_paths(args.layout)
    model = read_paths(args.model)
    derates = read_derates(args.sdc)
    with open(args.liberty) as text:
        lines = text.read().split("\n")
    report = []
    folded = fold(lines, offsets(layout, model, args.guard), derates, args.side, report)

    # Name the library and the fold
    if not re.match(r"^library \(\S+\) \{$", folded[0]):
        raise ValueError(f"{args.liberty}: no library group on the first line")
    folded[0] = f"library ({args.library_name}) {{"
    for number, line in enumerate(folded):
        if re.match(r"^  comment\s*:", line):
            folded[number] = (f'  comment                        : "{args.side} analysis, port arcs folded to the layout '
                              f'timing with a guard of {args.guard:.4f} ns";')
            break
    with open(args.out, "w") as out:
        out.write("\n".join(folded))

    # Report the shifts by arc kind
    unfolded = [row for row in report if row[4] is None]
    print(f"views-liberty-fold: {args.out}, derate early {derates['early']} late {derates['late']}")
    for kind in ("input setup", "input hold", "output setup", "output hold"):
        shifted = [row for row in report if row[0] == kind and row[4] is not None]
        if shifted:
            low = min(shifted, key=lambda row: row[4])
            high = max(shifted, key=lambda row: row[4])
            print(f"  {kind:12} {len(shifted):4} tables, shift {low[4]:+.4f} ({low[1]} {low[3]}) "
                  f"to {high[4]:+.4f} ({high[1]} {high[3]}) ns")
    for row in unfolded:
        print(f"  {row[0]} {row[1]} {row[2]} {row[3]}: no path in one of the sessions, table kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
