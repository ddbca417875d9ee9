#!/usr/bin/env python3
"""Abstract LEF of ibf against the netlist, the interface and the floorplan."""

import argparse
import os
import re
import sys

# Pin layers as flow/pins.tcl places them, and the layers the block occupies
SIDE_LAYER = {"north": "Metal2", "south": "Metal2", "west": "Metal3", "east": "Metal3"}
BLOCK_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
EPSILON = 1e-4


def parse_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip().rstrip(";").strip()
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "ORIGIN",
                           "SYMMETRY", "SHAPE", "PORT"):
                continue
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and section in ("pin", "obs"):
                rect = tuple(float(word) for word in words[1:])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
            elif keyword == "END":
                if len(words) == 1 and section == "obs":
                    section = None
                elif len(words) == 2 and pin is not None and words[1] in macro["pins"]:
                    section = None
                    pin = None
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {raw.strip()}")
    return macro


def netlist_ports(path):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"^module ibf\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module ibf")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(1), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def interface_sides(path):
    with open(path) as document:
        text = document.read()
    table = text.split("\nPorts\n", 1)[1].split("\nPort timing\n", 1)[0]
    sides = {}
    for row in re.split(r"^   \* - ", table, flags=re.M)[2:]:
        cells = [cell.strip() for cell in re.split(r"^     -(?: |$)", row, flags=re.M)]
        names = re.findall(r"``(\w+)``", cells[0])
        side = cells[4].split(",")[0].split()[0]
        if not names or side not in SIDE_LAYER:
            raise ValueError(f"{path}: unparsed port row: {row.strip()}")
        for name in names:
            sides[name] = side
    return sides


def die_size(path):
    with open(path) as script:
        text = script.read()
    width = re.search(r"^set die_width ([\d.]+)", text, re.M)
    height = re.search(r"^set die_height ([\d.]+)", text, re.M)
    if not width or not height:
        raise ValueError(f"{path}: no die_width or die_height")
    return float(width.group(1)), float(height.group(1))


def on_side(rect, side, width, height):
    x1, y1, x2, y2 = rect
    return {"north": abs(y2 - height) < EPSILON, "south": abs(y1) < EPSILON,
            "west": abs(x1) < EPSILON, "east": abs(x2 - width) < EPSILON}[side]


def inside(rect, width, height):
    x1, y1, x2, y2 = rect
    return x1 > -EPSILON and y1 > -EPSILON and x2 < width + EPSILON and y2 < height + EPSILON


def layer_spacings(path):
    spacings = {}
    layer = None
    with open(path) as tech:
        for raw in tech:
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if raw.startswith("LAYER "):
                layer = words[1]
            elif raw.startswith("END "):
                layer = None
            elif layer and words and words[0] in ("SPACING", "WIDTH") and len(words) > 1:
                values = [float(word) for word in words[1 + (words[0] == "WIDTH"):] if re.fullmatch(r"[\d.]+", word)]
                if values:
                    spacings.setdefault(layer, []).extend(values)
    return {layer: (min(values), max(values)) for layer, values in spacings.items()}


def keepout(rect, margin, width, height, supply):
    x1, y1, x2, y2 = rect
    bloated = [x1 - margin, y1 - margin, x2 + margin, y2 + margin]
    if not supply:
        bloated = [0 if x1 <= 0 else bloated[0], 0 if y1 <= 0 else bloated[1],
                   width if x2 >= width else bloated[2], height if y2 >= height else bloated[3]]
    return max(bloated[0], 0), max(bloated[1], 0), min(bloated[2], width), min(bloated[3], height)


def covers(rects, x, y):
    return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in rects)


def obstruction_faults(obstructions, pins, spacing, width, height):
    """Pin shapes, corridors and open area of one layer, counted on a grid of
    cells cut at every rectangle edge."""
    shapes = [rect for _, rect in pins]
    corridors = [keepout(rect, spacing[0], width, height, name in SUPPLY) for name, rect in pins]
    allowed = [keepout(rect, spacing[1], width, height, name in SUPPLY) for name, rect in pins]
    edges = obstructions + shapes + corridors + allowed + [(0, 0, width, height)]
    xs = sorted({x for rect in edges for x in (rect[0], rect[2])})
    ys = sorted({y for rect in edges for y in (rect[1], rect[3])})
    faults = {"pin": set(), "corridor": set(), "open": 0}
    for left, right in zip(xs, xs[1:]):
        near = [rect for rect in obstructions if rect[0] < right and rect[2] > left]
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not (0 < x < width and 0 < y < height):
                continue
            if covers(near, x, y):
                faults["pin"] |= {index for index, rect in enumerate(shapes) if covers([rect], x, y)}
                faults["corridor"] |= {index for index, rect in enumerate(corridors) if covers([rect], x, y)}
            elif not covers(allowed, x, y):
                faults["open"] += 1
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="build/flow/views/ibf.lef")
    parser.add_argument("--netlist", default="build/flow/views/ibf.v")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    args = parser.parse_args()

    failures = []

    def check(ok, message):
        print(("PASS  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    print(f"views-lef: reading {args.lef}")
    try:
        macro = parse_lef(args.lef)
        ports = netlist_ports(args.netlist)
        sides = interface_sides(args.interface)
        width, height = die_size(args.floorplan)
        spacings = layer_spacings(args.tech)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        return 1

    # Macro and outline
    check(macro.get("name") == "ibf" and macro.get("class") == "BLOCK",
          f"macro {macro.get('name')} of class {macro.get('class')}, expected ibf of class BLOCK")
    size = macro.get("size", (0.0, 0.0))
    check(abs(size[0] - width) < EPSILON and abs(size[1] - height) < EPSILON,
          f"size {size[0]:.2f} x {size[1]:.2f} um, die {width:.2f} x {height:.2f} um")

    # Signal pins against the netlist's ports
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    check(not missing and not extra,
          f"{len(signals)} signal pins, {len(ports)} ports in the netlist"
          + (f", missing {' '.join(missing[:8])}" if missing else "")
          + (f", not in the netlist {' '.join(extra[:8])}" if extra else ""))
    wrong = sorted(name for name in set(signals) & set(ports)
                   if signals[name]["direction"] != ports[name] or signals[name]["use"] != "SIGNAL")
    check(not wrong, f"direction and use of every signal pin as in the netlist"
          + (f", wrong on {' '.join(wrong[:8])}" if wrong else ""))

    # Sides and layers from the interface document
    undocumented = sorted({re.sub(r"\[\d+\]$", "", name) for name in ports} - set(sides))
    check(not undocumented, "every port has a designed side in the interface"
          + (f", none for {' '.join(undocumented)}" if undocumented else ""))
    misplaced = []
    for name, pin in sorted(signals.items()):
        side = sides.get(re.sub(r"\[\d+\]$", "", name))
        if side is None:
            continue
        if not pin["shapes"] or any(layer != SIDE_LAYER[side] or not on_side(rect, side, width, height)
                                    for layer, rect in pin["shapes"]):
            misplaced.append(f"{name} ({side})")
    check(not misplaced, f"every signal pin on its designed side and layer"
          + (f", {len(misplaced)} not: {' '.join(misplaced[:8])}" if misplaced else ""))

    # Supply pins on the top metal
    for name, use in SUPPLY.items():
        pin = macro["pins"].get(name)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        shapes = len(pin["shapes"]) if pin else 0
        check(pin is not None and pin["use"] == use and layers == {SUPPLY_LAYER}
              and all(inside(rect, width, height) for _, rect in pin["shapes"]),
              f"{name}: use {pin['use'] if pin else 'none'}, {shapes} shapes on {' '.join(sorted(layers)) or 'no layer'}")

    # Obstructions over every occupied layer, none above
    layers = set(macro["obs"])
    check(layers == BLOCK_LAYERS,
          f"obstructions on {' '.join(sorted(layers)) or 'no layer'}, expected {' '.join(sorted(BLOCK_LAYERS))}")
    outside = [layer for layer, rects in macro["obs"].items() if not all(inside(rect, width, height) for rect in rects)]
    check(not outside, "every obstruction inside the outline"
          + (f", not on {' '.join(outside)}" if outside else ""))

    # Pins and their corridors clear, every other area closed
    scale = 1000
    to_dbu = lambda rect: tuple(round(value * scale) for value in rect)
    for layer in sorted(layers & BLOCK_LAYERS):
        if layer not in spacings:
            check(False, f"{layer}: no spacing in {args.tech}")
            continue
        pins = [(name, to_dbu(rect)) for name, pin in sorted(macro["pins"].items())
                for pin_layer, rect in pin["shapes"] if pin_layer == layer]
        low, high = spacings[layer]
        faults = obstruction_faults([to_dbu(rect) for rect in macro["obs"][layer]], pins,
                                    (round(low * scale), round(high * scale)), round(width * scale), round(height * scale))
        if pins:
            for fault, text in (("pin", "no obstruction over the pin shapes"),
                                ("corridor", f"every pin shape keeps {low} um clear on each side and out to its edge")):
                names = sorted({pins[index][0] for index in faults[fault]})
                check(not faults[fault], f"{layer}: {text}"
                      + (f", {len(faults[fault])} of {len(pins)} shapes do not: {' '.join(names[:6])}"
                         if faults[fault] else f", {len(pins)} shapes"))
        check(not faults["open"], f"{layer}: obstructed outside the pin keep-outs of {high} um"
              + (f", {faults['open']} open areas" if faults["open"] else ""))

    if failures:
        print(f"views-lef: FAIL, {len(failures)} of the checks above")
        return 1
    print("views-lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
