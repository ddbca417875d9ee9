#!/usr/bin/env python3
"""Crossing proof bounds of the 150 MHz grade"""

import argparse
import difflib
import math
import re
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "g150" / "formal"
NAMES = ("link", "link_full")
KEPT = ("mutants",)

# The specification gives core_clk and pclk at one frequency each, with no
# tolerance. Take 100 ppm on both, which a crystal source meets. The
# core-apb ratio of the 150 MHz grade then lies on either side of 3, so a pclk
# period holds 2 to 4 core_clk edges. rf_clk keeps its stated range.
TOLERANCE = Fraction(100, 10**6)

# core_clk period of each grade in the constraints, and its true period
GRADES = {
    "140": {"core_clk": (Fraction("7.14"), Fraction(1000, 140))},
    "150": {"core_clk": (Fraction("6.66"), Fraction(1000, 150))},
}
RF_PERIODS = (Fraction(1000, 42), Fraction(1000, 35))
PCLK_PERIOD = Fraction(20)

# Longest transfer that keeps a side busy after it stops, in its own cycles.
# They count clock edges of their own side, so no period changes them.
SHORT = {"core_rf": {"core_clk": 8, "rf_clk": 8},
         "core_apb": {"core_clk": 4, "pclk": 1},
         "rf_apb": {"pclk": 1, "rf_clk": 1}}
FULL = {"core_rf": {"core_clk": 20, "rf_clk": 8}}

PAIRS = {"core_rf": ("core_clk", "rf_clk"),
         "core_apb": ("core_clk", "pclk"),
         "rf_apb": ("rf_clk", "pclk")}

# settling bound in cycles of the slower clock, and the bound that must fail
SETTLED = 20
TIGHT = 10

TASKS = {
    "link": {"core_rf": ("core_rf", SHORT, SETTLED),
             "core_apb": ("core_apb", SHORT, SETTLED),
             "rf_apb": ("rf_apb", SHORT, SETTLED)},
    "link_full": {"core_rf": ("core_rf", FULL, SETTLED),
                  "tight": ("core_rf", FULL, TIGHT)},
    "mutants": {"open_core_rf": ("core_rf", FULL, SETTLED)},
}

ORDER = ("BOUNDED", "MOST_A", "LEAST_A", "MOST_B", "LONGEST_A", "LONGEST_B", "SETTLED")
CHPARAM = re.compile(r"^(\w+): chparam ((?:-set \w+ \d+ ?)+) link_pair$")


def periods(grade):
    grade_period, true_period = GRADES[grade]["core_clk"]
    ranges = {
        "core_clk": (min(grade_period, true_period), max(grade_period, true_period), TOLERANCE),
        "rf_clk": (RF_PERIODS[0], RF_PERIODS[1], Fraction(0)),
        "pclk": (PCLK_PERIOD, PCLK_PERIOD, TOLERANCE),
    }
    return {clock: (low * (1 - tolerance), high * (1 + tolerance))
            for clock, (low, high, tolerance) in ranges.items()}


def ratios(grade):
    """Edges of the faster clock (side A) between two edges of the slower (side B)."""
    clock_periods = periods(grade)
    result = {}
    for pair, clocks in PAIRS.items():
        fast, slow = sorted(clocks, key=lambda clock: clock_periods[clock][0])
        fast_low, fast_high = clock_periods[fast]
        slow_low, slow_high = clock_periods[slow]
        if fast_high >= slow_low:
            sys.exit(f"formal_bounds: {fast} and {slow} overlap, so neither side is the faster")

        # An A edge that meets a B edge is counted in neither period, so an
        # exact integer ratio gives one edge fewer.
        fewest = slow_low / fast_high
        most = slow_high / fast_low
        result[pair] = {
            "fast": fast,
            "slow": slow,
            "fewest": fewest,
            "most": most,
            "MOST_A": math.ceil(most),
            "LEAST_A": math.ceil(fewest) - 1,
            "MOST_B": math.ceil(fast_high / slow_low),
        }
    return result


def bounds(grade):
    pair_ratios = ratios(grade)
    result = {}
    for name, tasks in TASKS.items():
        result[name] = {}
        for task, (pair, lengths, settled) in tasks.items():
            ratio = pair_ratios[pair]
            result[name][task] = {
                "BOUNDED": 1,
                "MOST_A": ratio["MOST_A"],
                "LEAST_A": ratio["LEAST_A"],
                "MOST_B": ratio["MOST_B"],
                "LONGEST_A": lengths[pair][ratio["fast"]],
                "LONGEST_B": lengths[pair][ratio["slow"]],
                "SETTLED": settled,
            }
    return result


def sets_bounds(line):
    return "chparam" in line and any(f"-set {key} " in line for key in ORDER)


def committed_bounds(text, path):
    found = {}
    for line in text.splitlines():
        if not sets_bounds(line):
            continue
        match = CHPARAM.match(line)
        if not match:
            sys.exit(f"formal_bounds: cannot read this line of {path}: {line}")
        pairs = match.group(2).split()
        found[match.group(1)] = {pairs[i + 1]: int(pairs[i + 2]) for i in range(0, len(pairs), 3)}
    return found


def link_pair_defaults(source):
    text = (source / "link_pair.sv").read_text()
    defaults = {}
    for name in ("MOST_A", "LEAST_A", "MOST_B"):
        match = re.search(rf"parameter int {name}\s*=\s*(\d+)", text)
        if not match:
            sys.exit(f"formal_bounds: no default of {name} in formal/link_pair.sv")
        defaults[name] = int(match.group(1))
    return defaults


def print_ratios(grade):
    clock_periods = periods(grade)
    print(f"formal_bounds: grade {grade}, periods in ns with tolerance")
    for clock, (low, high) in clock_periods.items():
        print(f"  {clock:8s} {float(low):8.4f} to {float(high):8.4f}")
    print(f"  {'pair':8s} {'side A':8s} {'side B':8s} {'ratio':>17s} {'MOST_A':>6s} {'LEAST_A':>7s} {'MOST_B':>6s}")
    for pair, ratio in ratios(grade).items():
        span = f"{float(ratio['fewest']):.4f}-{float(ratio['most']):.4f}"
        print(f"  {pair:8s} {ratio['fast']:8s} {ratio['slow']:8s} {span:>17s} "
              f"{ratio['MOST_A']:6d} {ratio['LEAST_A']:7d} {ratio['MOST_B']:6d}")


def self_test(source):
    """Derive the 140 MHz bounds and compare them with formal/*.sby."""
    print_ratios("140")
    derived = bounds("140")
    failed = 0
    print("formal_bounds: 140 MHz bounds against the committed proofs")
    for name in NAMES + KEPT:
        path = source / f"{name}.sby"
        found = committed_bounds(path.read_text(), path)
        for task in sorted(set(found) | set(derived[name])):
            want = derived[name].get(task)
            have = found.get(task)
            if want is None or have is None:
                where = "formal" if want is None else "the generator"
                print(f"  {name}.sby {task}: not in {where}")
                failed += 1
                continue
            for key in ORDER:
                same = want.get(key) == have.get(key)
                failed += not same
                print(f"  {name}.sby {task:9s} {key:9s} derived {want.get(key)!s:>3s} "
                      f"committed {have.get(key)!s:>4s}  {'same' if same else 'DIFFERS'}")
            extra = set(have) - set(ORDER)
            if extra:
                print(f"  {name}.sby {task}: parameters the generator does not set: {sorted(extra)}")
                failed += 1
    return failed


def kept_test(source, grade):
    """Proof files that the grade runs unchanged must already hold its bounds."""
    derived = bounds(grade)
    failed = 0
    for name in KEPT:
        path = source / f"{name}.sby"
        found = committed_bounds(path.read_text(), path)
        for task, want in derived[name].items():
            if found.get(task) == want:
                print(f"formal_bounds: {name}.sby {task} holds the bounds of grade {grade}")
            else:
                print(f"formal_bounds: {name}.sby {task} needs other bounds for grade {grade}: {want}")
                failed += 1
    return failed


def generic_test(source, grade):
    """The unbounded tasks use link_pair's defaults, which must enclose every pair."""
    defaults = link_pair_defaults(source)
    failed = 0
    for pair, ratio in ratios(grade).items():
        if ratio["MOST_A"] > defaults["MOST_A"] or ratio["LEAST_A"] < defaults["LEAST_A"] \
                or ratio["MOST_B"] > defaults["MOST_B"]:
            print(f"formal_bounds: {pair} lies outside link_pair's defaults {defaults}")
            failed += 1
    if not failed:
        print(f"formal_bounds: link_pair's defaults {defaults} enclose every pair of grade {grade}")
    return failed


def header(grade):
    grade_period, true_period = GRADES[grade]["core_clk"]
    return (f"# Generated by g150/formal_bounds.py from core_clk {float(grade_period):.3f} and "
            f"{float(true_period):.3f} ns, rf_clk {float(RF_PERIODS[0]):.3f} to "
            f"{float(RF_PERIODS[1]):.3f} ns, pclk {float(PCLK_PERIOD):.3f} ns, "
            f"core_clk and pclk within {int(TOLERANCE * 10**6)} ppm\n")


def moved(path):
    return "../" + path if path.startswith("../") else "../../formal/" + path


def generate(source, name, grade):
    template = (source / f"{name}.sby").read_text().splitlines(keepends=True)
    derived = bounds(grade)[name]
    lines = [header(grade)]
    section = None
    for line in template:
        text = line.rstrip("\n")

        # point the run hint at the new folder
        if text.startswith("# Run from this folder"):
            text = text.replace("# Run from this folder", "# Run from g150/formal in the grade's copy")

        # set each bounded task's parameters
        match = CHPARAM.match(text)
        if match and match.group(1) in derived:
            values = derived[match.group(1)]
            settings = " ".join(f"-set {key} {values[key]}" for key in ORDER)
            text = f"{match.group(1)}: chparam {settings} link_pair"
        elif sets_bounds(text):
            sys.exit(f"formal_bounds: task {match.group(1)} of {name}.sby has no bounds in the generator")

        # read the sources from the copy's formal and rtl folders
        if text.startswith("["):
            section = text
        elif section == "[files]" and text.strip():
            parts = text.split()
            parts[-1] = moved(parts[-1])
            text = " ".join(parts)

        lines.append(text + "\n")
    return "".join(lines)


def write(source, folder, grade):
    folder.mkdir(parents=True, exist_ok=True)
    for name in NAMES:
        (folder / f"{name}.sby").write_text(generate(source, name, grade))


def check(source, committed, grade):
    if not committed.is_dir():
        print(f"formal_bounds: {committed} is missing")
        return len(NAMES)
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        write(source, fresh, grade)
        for name in NAMES:
            path = committed / f"{name}.sby"
            if not path.exists():
                print(f"formal_bounds: {path} is missing")
                failed += 1
                continue
            new = (fresh / f"{name}.sby").read_text().splitlines(keepends=True)
            old = path.read_text().splitlines(keepends=True)
            if new == old:
                print(f"formal_bounds: {path} is up to date")
                continue
            print(f"formal_bounds: {path} differs from the generator's output")
            sys.stdout.writelines(difflib.unified_diff(old, new, str(path), "generated", n=0))
            failed += 1
        for path in sorted(committed.iterdir()):
            if path.name not in {f"{name}.sby" for name in NAMES}:
                print(f"formal_bounds: {path} is not made by the generator")
                failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the committed files with fresh ones")
    parser.add_argument("--committed", type=Path, default=OUTPUT, help="folder that --check compares")
    parser.add_argument("--out", type=Path, default=OUTPUT)
    parser.add_argument("--formal", type=Path, default=ROOT / "formal", help="the 140 MHz proofs and link_pair.sv")
    args = parser.parse_args()

    failed = self_test(args.formal)
    if failed:
        print(f"formal_bounds: FAILED, {failed} of the 140 MHz bounds differ from {args.formal}")
        return 1
    print("formal_bounds: the 140 MHz periods give the committed bounds")

    print_ratios("150")
    if generic_test(args.formal, "150") or kept_test(args.formal, "150"):
        return 1

    if args.check:
        failed = check(args.formal, args.committed, "150")
        if failed:
            print(f"formal_bounds: FAILED, {failed} of {len(NAMES)} generated files differ")
            return 1
        print("formal_bounds: check passed")
        return 0

    write(args.formal, args.out, "150")
    for name in NAMES:
        print(f"formal_bounds: wrote {args.out / name}.sby")
    return 0


if __name__ == "__main__":
    sys.exit(main())
