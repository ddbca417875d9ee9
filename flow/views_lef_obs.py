#!/usr/bin/env python3
"""Pin keep-outs in the obstructions of the ibf abstract LEF."""

import argparse
import sys

DBU = 1000


def layer_spacings(path):
    spacings = {}
    layer = None
    table = False
    with open(path) as tech:
        for raw in tech:
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if raw.startswith("LAYER "):
                layer = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
                table = False
            elif layer is None:
                continue
            elif words[0] == "SPACING" and len(words) > 1:
                spacings.setdefault(layer, float(words[1]))
            elif words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH" and len(words) > 2:
                # First row, first column: two minimum-width wires
                spacings.setdefault(layer, float(words[2]))
                table = False
    return spacings


def to_dbu(text):
    return round(float(text) * DBU)


def to_microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def read_abstract(path):
    with open(path) as lef:
        lines = lef.read().splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == "OBS"), None)
    size = next((line.split() for line in lines if line.strip().startswith("SIZE ")), None)
    if start is None or size is None:
        raise ValueError(f"{path}: no OBS or SIZE")
    end = next(number for number in range(start, len(lines)) if lines[number].strip() == "END")
    if lines[end + 1:] != ["END ibf", "END LIBRARY"]:
        raise ValueError(f"{path}: unexpected lines after OBS")

    pins = []
    layers = []
    pin = layer = None
    for line in lines[:end + 1]:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
            if pin is None and layer not in layers:
                layers.append(layer)
        elif words[0] == "RECT" and pin is not None:
            pins.append((pin, layer, tuple(to_dbu(word) for word in words[1:5])))
    return lines[:start], pins, layers, (to_dbu(size[1]), to_dbu(size[3]))


def keepout(rect, margin, width, height, supply):
    x1, y1, x2, y2 = rect
    x1, y1, x2, y2 = x1 - margin, y1 - margin, x2 + margin, y2 + margin
    # Run signal corridors out to every die edge the pin touches
    if not supply:
        x1 = 0 if rect[0] <= 0 else x1
        y1 = 0 if rect[1] <= 0 else y1
        x2 = width if rect[2] >= width else x2
        y2 = height if rect[3] >= height else y2
    return max(x1, 0), max(y1, 0), min(x2, width), min(y2, height)


def subtract(width, height, holes, across):
    """Outline minus holes, as slabs swept along x (or y when across)."""
    if across:
        holes = [(y1, x1, y2, x2) for x1, y1, x2, y2 in holes]
        width, height = height, width
    edges = sorted({0, width} | {x for hole in holes for x in (hole[0], hole[2])})
    rects = []
    open_spans = {}
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((y1, y2) for x1, y1, x2, y2 in holes if x1 < right and x2 > left)
        spans = []
        bottom = 0
        for y1, y2 in cuts:
            if y1 > bottom:
                spans.append((bottom, y1))
            bottom = max(bottom, y2)
        if bottom < height:
            spans.append((bottom, height))
        for span in sorted(set(open_spans) - set(spans)):
            rects.append((open_spans.pop(span), span[0], left, span[1]))
        for span in spans:
            open_spans.setdefault(span, left)
    for span in sorted(open_spans):
        rects.append((open_spans[span], span[0], width, span[1]))
    if across:
        rects = [(y1, x1, y2, x2) for x1, y1, x2, y2 in rects]
    return sorted(rects, key=lambda rect: (rect[1], rect[0], rect[3], rect[2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF from write_abstract_lef")
    parser.add_argument("--tech", required=True, help="kit tech LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--whole", action="store_true",
                        help="obstruct each layer over the whole outline, pins included, as write_abstract_lef does")
    args = parser.parse_args()

    header, pins, layers, (width, height) = read_abstract(args.abstract)
    spacings = layer_spacings(args.tech)
    missing = [layer for layer in layers if layer not in spacings]
    if missing:
        print(f"views-lef-obs: no spacing for {' '.join(missing)} in {args.tech}")
        return 1

    # Obstruct each layer over the outline less its pins' keep-outs
    body = ["  OBS"]
    for layer in layers:
        margin = to_dbu(spacings[layer])
        holes = [keepout(rect, margin, width, height, name in ("VDD", "VSS"))
                 for name, pin_layer, rect in pins if pin_layer == layer]
        if args.whole:
            holes = []
        rects = min(subtract(width, height, holes, False), subtract(width, height, holes, True), key=len)
        body.append(f"    LAYER {layer} ;")
        body += [f"     RECT  {' '.join(to_microns(value) for value in rect)} ;" for rect in rects]
        print(f"views-lef-obs: {layer}: {len(holes)} pin keep-outs, {spacings[layer]} um spacing, "
              f"{len(rects)} obstruction rectangles")
    body += ["  END", "END ibf", "END LIBRARY"]

    with open(args.out, "w") as lef:
        lef.write("\n".join(header + body) + "\n")
    print(f"views-lef-obs: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
