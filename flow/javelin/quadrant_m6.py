#!/usr/bin/env python3
"""Quadrant M6 wiring along the pin edges, as obstructions for the top.

quadrant_m6.py QUADRANT.def MARGIN_UM OUT.txt
"""
import re
import sys

HALF_WIDTH = 16
VIA_M6 = {"VIA67": (27, 16), "VIA56": (23, 16)}


def main():
    def_path, margin_um, out_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]

    # Read the outline, the M6 pins and the signal wiring
    with open(def_path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x1, _, x2, _ = map(int, re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups())
    margin = int(margin_um * units)

    pins = []
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in pins_section.split("\n    - ")[1:]:
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) N", entry)
        if layer and place and layer.group(1) == "M6":
            px, py = int(place.group(1)), int(place.group(2))
            lx1, ly1, lx2, ly2 = (int(value) for value in layer.groups()[1:])
            pins.append((px + lx1, py + ly1, px + lx2, py + ly2))
    if not pins:
        sys.exit("quadrant_m6: no M6 pins in " + def_path)

    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    shapes = []
    for statement in re.split(r"\+ ROUTED |\bNEW ", nets_section)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
            elif token in VIA_M6 and points:
                half_x, half_y = VIA_M6[token]
                x, y = points[-1]
                shapes.append((x - half_x, y - half_y, x + half_x, y + half_y))
                index += 1
            elif token in ("+", ";", "-") or token.startswith("NEW"):
                break
            else:
                index += 1
        if layer == "M6":
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                shapes.append((min(ax, bx) - HALF_WIDTH, min(ay, by) - HALF_WIDTH,
                               max(ax, bx) + HALF_WIDTH, max(ay, by) + HALF_WIDTH))

    # Keep the shapes near the west and east edges that are not part of a pin
    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    kept = [shape for shape in shapes
            if (shape[0] < x1 + margin or shape[2] > x2 - margin)
            and not any(overlaps(shape, pin) for pin in pins)]
    with open(out_path, "w") as stream:
        for shape in kept:
            stream.write("%d %d %d %d\n" % shape)
    print(f"quadrant_m6: {len(kept)} M6 shapes within {margin_um} um of the west and east edges, "
          f"{len(pins)} M6 pins, written to {out_path}")


main()
