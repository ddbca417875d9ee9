#!/usr/bin/env python3
"""Floorplan and scan check of the placed ibf."""

import json
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
DIE = [0.0, 0.0, 1948.32, 1228.50]
CORE = [10.08, 11.34, 1938.24, 1217.16]
HALO_RANGE = (20.0, 40.0)
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_PIN_LAYER = "TopMetal1"
CLOCK_CORNER_DISTANCE = 50.0

# Role, instance name pattern and the edge its pins must face
MACROS = [
    ("C0", r"u_coef_sram0\\?\.u_macro$", "south"),
    ("C1", r"u_coef_sram1\\?\.u_macro$", "south"),
    ("C2", r"u_coef_sram2\\?\.u_macro$", "north"),
    ("C3", r"u_coef_sram3\\?\.u_macro$", "north"),
    ("state", r"u_state_sram\\?\.u_macro$", "south"),
    ("ingress", r"u_ingress_buf\\?\.u_macro$", "north"),
    ("egress", r"u_egress_buf\\?\.u_macro$", "north"),
]

failures = []


def check(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def edge_of(box, point):
    """Edge of a box nearest to a point."""
    distances = {
        "west": abs(point[0] - box[0]),
        "south": abs(point[1] - box[1]),
        "east": abs(point[0] - box[2]),
        "north": abs(point[1] - box[3]),
    }
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def check_outline(report):
    print("outline")
    for name, plan in (("die", DIE), ("core", CORE)):
        box = report[name]
        check(all(abs(a - b) < 0.005 for a, b in zip(box, plan)),
              f"{name} {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} um (frozen outline "
              f"{plan[0]:.2f} {plan[1]:.2f} {plan[2]:.2f} {plan[3]:.2f})")
    check(report["target_utilization"] == UTILIZATION,
          f"flow plans {report['target_utilization']} utilization (plan {UTILIZATION})")
    utilization = report["floorplan_utilization"]
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {utilization:.3f} (plan {UTILIZATION} +/- {UTILIZATION_TOLERANCE})")
    core = report["core"]
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check(report["target_aspect"] == ASPECT and abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, aspect {aspect:.3f} (plan {ASPECT}:1 east-west)")


def find_macros(report):
    print("instances")
    found = {}
    for role, pattern, _ in MACROS:
        matches = [m for m in report["macros"] if re.search(pattern, m["name"])]
        check(len(matches) == 1, f"{role}: {len(matches)} instance(s) match {pattern}")
        if len(matches) == 1:
            found[role] = matches[0]
    check(len(report["macros"]) == len(MACROS),
          f"{len(report['macros'])} macros in the layout (plan {len(MACROS)})")
    return found


def check_macros(report, macros):
    print("macros")
    core = report["core"]
    for role, _, facing in MACROS:
        if role not in macros:
            continue
        macro = macros[role]
        box = macro["box"]
        check(macro["status"] in ("FIRM", "LOCKED", "COVER"),
              f"{role} is fixed ({macro['status']})")
        check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
              f"{role} lies inside the core")
        for other_role, other in macros.items():
            if other_role < role and overlaps(box, other["box"]):
                check(False, f"{role} overlaps {other_role}")
        pin_edge = edge_of(box, macro["pin_center"]) if macro["pin_center"] else None
        check(pin_edge == facing, f"{role} ({macro['orient']}) has its pins on the {pin_edge} edge (plan {facing})")
        logic = macro["logic_center"]
        if logic is None:
            check(False, f"{role} connects to no cells")
            continue
        middle = (box[1] + box[3]) / 2
        toward = logic[1] < middle if facing == "south" else logic[1] > middle
        check(toward, f"{role}: the cells on its pins lie to the {facing} "
              f"(centre y {logic[1]:.0f} um, macro {box[1]:.0f} to {box[3]:.0f} um)")

    # Rows of the plan
    if {"C0", "C1", "state"} <= macros.keys():
        tops = [macros[r]["box"][3] for r in ("C0", "C1", "state")]
        check(all(core[3] - top < HALO_RANGE[0] for top in tops), "C0, C1 and the state SRAM stand on the north edge")
        check(macros["C0"]["box"][2] <= macros["C1"]["box"][0] and macros["C1"]["box"][2] <= macros["state"]["box"][0],
              "north row runs C0, C1, state from west to east")
    if {"C0", "C1", "C2", "C3"} <= macros.keys():
        for upper, lower in (("C0", "C2"), ("C1", "C3")):
            a, b = macros[upper]["box"], macros[lower]["box"]
            check(b[3] < a[1] and b[0] < a[2] and a[0] < b[2], f"{lower} lies south of {upper}, across the array")
    if {"ingress", "egress", "C2"} <= macros.keys():
        ingress, egress = macros["ingress"]["box"], macros["egress"]["box"]
        check(ingress[1] - core[1] < HALO_RANGE[0] and ingress[0] < (core[0] + core[2]) / 2,
              "ingress buffer stands at the south-west")
        check(egress[1] - core[1] < HALO_RANGE[0] and core[2] - egress[2] < HALO_RANGE[0],
              "egress buffer stands at the south-east")
        check(ingress[3] < macros["C2"]["box"][1], "buffers lie south of C2 and C3")


def check_keepouts(report, macros):
    print("keep-outs")
    for role, macro in macros.items():
        halo = macro["halo"]
        check(halo is not None and all(HALO_RANGE[0] <= side <= HALO_RANGE[1] for side in halo),
              f"{role} halo {halo} um (plan {HALO_RANGE[0]:.0f} to {HALO_RANGE[1]:.0f})")
        if halo is None:
            continue
        keepout = grow(macro["box"], min(halo) - 0.01)
        rows = [row for row in report["rows"] if overlaps(row, keepout)]
        check(not rows, f"{role}: {len(rows)} placement rows inside the keep-out")
        check(macro["cells_in_keepout"] == 0, f"{role}: {macro['cells_in_keepout']} cells inside the keep-out")


def pin_groups(name):
    if name in ("core_clk", "core_rst_n"):
        return "clock"
    if name.startswith("rx_") or name in ("rf_clk", "rf_rst_n"):
        return "ingress"
    if name.startswith("tx_"):
        return "egress"
    if name.startswith("apb_") or name in ("pclk", "presetn"):
        return "apb"
    if name.startswith("scan_"):
        return "test"
    return "other"


def check_pins(report, macros):
    print("pins")
    die = report["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    signal = [p for p in report["pins"] if not p["supply"]]
    supply = [p for p in report["pins"] if p["supply"]]
    by_group = {}
    for pin in signal:
        by_group.setdefault(pin_groups(re.sub(r"\[\d+\]$", "", pin["name"])), []).append(pin)
    strays = [p["name"] for p in by_group.get("other", [])]
    check(not strays, "every signal pin belongs to an interface" + (f"; strays: {', '.join(strays[:6])}" if strays else ""))

    def side(pin):
        x = (pin["box"][0] + pin["box"][2]) / 2
        y = (pin["box"][1] + pin["box"][3]) / 2
        return edge_of(die, (x, y)), x, y

    def report_group(group, wanted, rule, text):
        wrong = []
        for pin in by_group.get(group, []):
            edge, x, y = side(pin)
            if edge != wanted or not rule(x, y):
                wrong.append(pin["name"])
        count = len(by_group.get(group, []))
        check(count > 0 and not wrong, f"{group}: {count} pins {text}" + (f"; misplaced: {', '.join(wrong[:6])}" if wrong else ""))

    report_group("clock", "north", lambda x, y: x < die[0] + 0.1 * width, "on the north edge, west end")
    clock = [p for p in signal if p["name"] == "core_clk"]
    if clock:
        _, x, y = side(clock[0])
        check(x - die[0] <= CLOCK_CORNER_DISTANCE and die[3] - y <= CLOCK_CORNER_DISTANCE,
              f"core_clk at ({x:.1f}, {y:.1f}) um, within {CLOCK_CORNER_DISTANCE:.0f} um of the north-west corner")
    else:
        check(False, "core_clk pin exists")
    middle = die[1] + height / 2
    report_group("ingress", "west", lambda x, y: y < middle, "on the west edge, lower half")
    report_group("egress", "east", lambda x, y: y < middle, "on the east edge, lower half")
    if "ingress" in macros and "egress" in macros:
        low, high = macros["ingress"]["box"][2], macros["egress"]["box"][0]
    else:
        low, high = die[0], die[2]
    report_group("apb", "south", lambda x, y: low < x < high, "on the south edge between the buffers")
    apb_west = min((side(p)[1] for p in by_group.get("apb", [])), default=high)
    report_group("test", "south", lambda x, y: low < x < apb_west, "on the south edge, west of the APB pins")

    layers = sorted({p["layer"] for p in signal} - SIGNAL_LAYERS)
    check(not layers, "signal pins on Metal1 to Metal5 only" + (f"; found {', '.join(layers)}" if layers else ""))
    layers = sorted({p["layer"] for p in supply})
    check(layers == [SUPPLY_PIN_LAYER], f"supply pins on {', '.join(layers) or 'nothing'} (plan {SUPPLY_PIN_LAYER})")


def check_layers(report):
    print("routing layers")
    check(report["min_routing_layer"] in SIGNAL_LAYERS and report["max_routing_layer"] == "Metal5",
          f"signal routing {report['min_routing_layer']} to {report['max_routing_layer']} (plan up to Metal5)")
    check("TopMetal2" not in report["supply_layers"],
          f"power grid on {', '.join(sorted(report['supply_layers']))}, no TopMetal2")


def check_scan(report):
    print("scan")
    gates = report["clock_gates"]
    tied = [g["name"] + " (" + g["test_enable"] + ")" for g in gates if g["test_enable"] != "port:scan_en"]
    check(gates and not tied, f"{len(gates)} clock gates, test enable on scan_en"
          + (f"; not on scan_en: {', '.join(tied[:6])}" if tied else ""))
    if report["flops"] and "gated_flops" in report:
        print(f"info  {report['gated_flops']} of {report['flops']} flops behind a clock gate "
              f"({100.0 * report['gated_flops'] / report['flops']:.1f}%)")
    plain = report["non_scan_flops"]
    check(report["flops"] > 0 and not plain, f"{report['flops']} flops, {len(plain)} without a scan input"
          + (f": {', '.join(plain[:6])}" if plain else ""))


def main():
    if len(sys.argv) != 2:
        print("usage: floorplan_check.py REPORT.json")
        return 2
    print(f"reading {sys.argv[1]}")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        check_outline(report)
        macros = find_macros(report)
        check_macros(report, macros)
        check_keepouts(report, macros)
        check_pins(report, macros)
        check_layers(report)
        check_scan(report)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        check(False, f"report unreadable: {error!r}")
    print(f"floorplan check: {len(failures)} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
