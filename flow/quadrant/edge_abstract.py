#!/usr/bin/env python3
"""Quadrant abstract with its M6 wiring along the pin edges.

edge_abstract.py QUADRANT.def MARGIN_UM ABSTRACT.lef ROUTING.lef STRIP_OBS.txt
"""
import re
import sys

HALF_WIDTH = 16
VIA_M6 = {"VIA67": (27, 16), "VIA56": (23, 16)}


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    outline = tuple(map(int, re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()))

    # Collect the M6 pins with their nets
    pins = []
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in pins_section.split("\n    - ")[1:]:
        name, net = re.match(r"(\S+) \+ NET (\S+)", entry).groups()
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", entry)
        if layer and layer.group(1) == "M6":
            if not place or place.group(3) != "N":
                sys.exit(f"edge_abstract: pin {name} is not placed N")
            px, py = int(place.group(1)), int(place.group(2))
            lx1, ly1, lx2, ly2 = (int(value) for value in layer.groups()[1:])
            pins.append((name, net, (px + lx1, py + ly1, px + lx2, py + ly2)))
    if not pins:
        sys.exit("edge_abstract: no M6 pins in " + path)

    # Collect each net's M6 wires and via enclosures
    shapes = []
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in nets_section.split("\n    - ")[1:]:
        net = entry.split()[0]
        for statement in re.split(r"\+ ROUTED |\bNEW ", entry)[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "RECT" and points:
                    start = tokens.index("(", index)
                    end = tokens.index(")", start)
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[start + 1:end])
                    x, y = points[-1]
                    if layer == "M6":
                        shapes.append((net, (x + dx1, y + dy1, x + dx2, y + dy2)))
                    index = end + 1
                elif token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = end + 1
                elif token in VIA_M6 and points:
                    half_x, half_y = VIA_M6[token]
                    x, y = points[-1]
                    shapes.append((net, (x - half_x, y - half_y, x + half_x, y + half_y)))
                    index += 1
                elif token in ("+", ";", "-") or token.startswith("NEW"):
                    break
                else:
                    index += 1
            if layer == "M6":
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    shapes.append((net, (min(ax, bx) - HALF_WIDTH, min(ay, by) - HALF_WIDTH,
                                         max(ax, bx) + HALF_WIDTH, max(ay, by) + HALF_WIDTH)))
    return units, outline, pins, shapes


def split_strip(outline, margin, pins, shapes):
    """Shapes in the edge strips: those joined on M6 to a pin of their net, and the rest."""
    x1, _, x2, _ = outline
    strip = [(net, box) for net, box in shapes if box[0] < x1 + margin or box[2] > x2 - margin]
    strip = [(net, box) for net, box in strip
             if not any(net == pin_net and box[0] >= rect[0] and box[2] <= rect[2] and
                        box[1] >= rect[1] and box[3] <= rect[3] for _, pin_net, rect in pins)]
    extensions = {}
    obstructions = []
    for name, pin_net, rect in pins:
        joined = [rect]
        grown = True
        while grown:
            grown = False
            for net, box in strip:
                if net == pin_net and box not in joined and any(touches(box, part) for part in joined):
                    joined.append(box)
                    grown = True
        extensions[name] = joined[1:]
    attached = {(pin_net, box) for name, pin_net, _ in pins for box in extensions[name]}
    obstructions = sorted({box for net, box in strip if (net, box) not in attached})
    return extensions, obstructions


def rewrite_lef(text, units, extensions, m6_obstructions):
    def um(value):
        return f"{value / units:.3f}"

    def rect(box):
        return f"        RECT  {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;\n"

    # Add each pin's joined wiring to its M6 port
    added = 0
    for name, boxes in extensions.items():
        if not boxes:
            continue
        pattern = re.compile(r"(  PIN " + re.escape(name) + r"\n.*?      LAYER M6 ;\n)(.*?)(    END\n)", re.S)
        match = pattern.search(text)
        if not match or "  END " + name + "\n" in match.group(1) + match.group(2):
            sys.exit(f"edge_abstract: no M6 port for pin {name}")
        text = text[:match.end(1)] + match.group(2) + "".join(rect(box) for box in boxes) + text[match.end(2):]
        added += len(boxes)

    # Replace the M6 obstruction
    body = "".join(rect(box).replace("        RECT", "     RECT") for box in m6_obstructions)
    text, count = re.subn(r"\n    LAYER M6 ;\n( +RECT [^\n]*\n)+",
                          "\n" + ("    LAYER M6 ;\n" + body if body else ""), text)
    if count != 1:
        sys.exit(f"edge_abstract: {count} M6 obstructions in the abstract, expected one")
    return text, added


def main():
    def_path, margin_um, lef_path, routing_path, strip_path = sys.argv[1:6]
    units, outline, pins, shapes = read_def(def_path)
    margin = round(float(margin_um) * units)
    extensions, obstructions = split_strip(outline, margin, pins, shapes)

    with open(lef_path) as stream:
        text = stream.read()
    interior = re.search(r"\n    LAYER M6 ;\n +RECT +(\S+) (\S+) (\S+) (\S+) ;\n(?! +RECT)", text)
    if not interior:
        sys.exit("edge_abstract: the abstract has no single M6 obstruction")
    ox1, oy1, ox2, oy2 = (round(float(value) * units) for value in interior.groups())
    if (ox1, ox2) != (outline[0], outline[2]):
        sys.exit("edge_abstract: the M6 obstruction does not span the outline")
    core = (ox1 + margin, oy1, ox2 - margin, oy2)

    # Write the abstract, then its routing copy without the interior
    abstract, added = rewrite_lef(text, units, extensions, [core] + obstructions)
    routing, _ = rewrite_lef(text, units, extensions, [])
    with open(lef_path, "w") as stream:
        stream.write(abstract)
    with open(routing_path, "w") as stream:
        stream.write(routing)
    with open(strip_path, "w") as stream:
        for box in obstructions:
            stream.write("%d %d %d %d\n" % box)
    joined = sum(1 for boxes in extensions.values() if boxes)
    print(f"edge_abstract: {len(pins)} M6 pins, {joined} of them with {added} shapes of their own wiring "
          f"within {margin_um} um of the edges, {len(obstructions)} other shapes there as obstructions")


main()
