# Hand-off layout check
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


# Print a progress line
def note(text):
    print(f"trial: layout {name}: {text}", flush=True)


# Write one figure to the result file
def record(key, value):
    result.write(f"{key} {value}\n")
    result.flush()
    note(f"{key} {value}")


def lef_macro(path, macro):
    # Return the macro's size and its obstruction and pin boxes by layer, in microns
    text = open(path).read()
    found = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.S | re.M)
    if not found:
        raise SystemExit(f"trial: layout {name}: {path} has no macro {macro}")
    body = found.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    boxes = {}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                boxes.setdefault(layer, []).append(db.DBox(*map(float, words[1:5])))
    pins = {}
    for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
        layer = None
        for line in port.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, []).append(db.DBox(*map(float, words[1:5])))
    return width, height, boxes, pins


def multiplicities(layout, top):
    # Count how often each cell is placed under the top cell
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


def shape_totals(layout, top):
    # Count every layer's shapes as placed under the top cell
    counts = multiplicities(layout, top)
    totals = {}
    for layer in layout.layer_indexes():
        total = sum(count * layout.cell(index).shapes(layer).size() for index, count in counts.items())
        if total:
            totals[layer] = total
    return totals


def own_shapes(layout, cell):
    # Count a cell's own shapes by layer, without its children
    found = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            found[f"{info.layer}/{info.datatype}"] = count
    return found


def children(layout, cell):
    # Count a cell's instances by the name of the cell placed
    found = {}
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        found[child] = found.get(child, 0) + instance.size()
    return found


# Take the session's settings
arguments = dict(word.split("=", 1) for word in sys.argv[1:])
gds = arguments["gds"]
name = arguments["top"]
result = open(arguments["result"], "w")
macros = {}
for word in arguments.get("macros", "").split(","):
    if word:
        macro, count = word.split(":")
        macros[macro] = int(count)

# Name the layers from the platform's layer properties
names = {}
for properties in tree.parse(arguments["lyp"]).getroot().iter("properties"):
    source = properties.findtext("source", "")
    label = properties.findtext("name", "")
    numbers = re.match(r"(\d+)/(\d+)", source)
    if numbers:
        names[(int(numbers.group(1)), int(numbers.group(2)))] = " ".join(label.split()[3:]) or "unnamed"

# Read the stream
note(f"reading {gds}")
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
record("dbu", layout.dbu)
record("top_cells", ",".join(tops))
record("cells", layout.cells())
if tops != [name]:
    record("top_matches", 0)
    raise SystemExit(f"trial: layout {name}: expected the single top cell {name}")
record("top_matches", 1)
top = layout.cell(name)
box = top.dbbox()
record("bbox", f"{box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f}")
record("size", f"{box.width():.3f}x{box.height():.3f}")

# List the layers with their shape counts
totals = shape_totals(layout, top)
listed = []
for layer, total in sorted(totals.items(), key=lambda item: (layout.get_info(item[0]).layer, layout.get_info(item[0]).datatype)):
    info = layout.get_info(layer)
    label = names.get((info.layer, info.datatype), "unnamed")
    listed.append(f"{info.layer}/{info.datatype}")
    note(f"layer {info.layer}/{info.datatype} {label}: {total} shapes")
record("layers", len(listed))
record("layer_list", ",".join(listed))
unnamed = [word for word in listed if tuple(map(int, word.split("/"))) not in names]
record("layers_not_in_lyp", ",".join(unnamed) or "none")

# Hold every kit cell in the stream to the kit's own layout, layer by layer
kit = {}
for path in arguments["kit"].split(","):
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        kit[cell.name] = own_shapes(library, cell)
used = 0
differing = []
for cell in layout.each_cell():
    if cell.name not in kit:
        continue
    used += 1
    if own_shapes(layout, cell) != kit[cell.name]:
        differing.append(cell.name)
record("kit_cells", used)
record("kit_cells_differing", len(differing))
for cell_name in differing[:4]:
    ours = own_shapes(layout, layout.cell(cell_name))
    note(f"{cell_name}: {ours} here, {kit[cell_name]} in the kit")

# Compare the outline with the abstract
if "lef" in arguments:
    width, height, obstructions, pins = lef_macro(arguments["lef"], name)
    record("lef_size", f"{width:.3f}x{height:.3f}")
    record("size_matches_lef", int(abs(box.width() - width) < 0.001 and abs(box.height() - height) < 0.001))

    # Count drawn metal outside the abstract's obstructions and pins, where a
    # router may take another net; a pin's own shapes are meant to be reached
    outline = db.Region(db.DBox(0, 0, width, height).to_itype(layout.dbu))
    open_total = 0
    for label in sorted(obstructions):
        if not re.fullmatch(r"M\d", label):
            continue
        covered = db.Region()
        for rectangle in obstructions[label] + pins.get(label, []):
            covered.insert(rectangle.to_itype(layout.dbu))
        uncovered = outline - covered
        found = 0
        for number, datatype in [key for key, value in names.items() if value == f"{label} drawing"]:
            layer = layout.find_layer(number, datatype)
            if layer is None:
                continue
            for part in uncovered.each():
                shapes = db.Region(top.begin_shapes_rec_overlapping(layer, part.bbox()))
                found += (shapes & uncovered).count()
        if found:
            note(f"{label}: {found} drawn shapes outside the obstruction")
        open_total += found
    record("metal_outside_obstruction", open_total)

# Check the macros that the top must place
for macro, expected in macros.items():
    index = layout.cell_by_name(macro) if layout.has_cell(macro) else None
    if index is None:
        record(f"{macro}_placed", 0)
        continue
    counts = multiplicities(layout, top)
    record(f"{macro}_placed", counts.get(index, 0))
    record(f"{macro}_expected", expected)
    cell = layout.cell(index)
    record(f"{macro}_empty", int(cell.is_empty() or cell.bbox().empty()))
    contents = shape_totals(layout, cell)
    record(f"{macro}_shapes", sum(contents.values()))
    for instance in top.each_inst():
        if instance.cell_index != index:
            continue
        placed = cell.dbbox().transformed(instance.dcplx_trans)
        note(f"{macro} at {placed.left:.3f},{placed.bottom:.3f} {instance.dcplx_trans}")

    # Compare the macro's own shapes and placed cells with its own stream
    if f"{macro}_gds" in arguments:
        own = db.Layout()
        own.read(arguments[f"{macro}_gds"])
        for kind, ours, theirs in [
            ("layers", own_shapes(layout, cell), own_shapes(own, own.cell(macro))),
            ("children", children(layout, cell), children(own, own.cell(macro))),
        ]:
            differing = sorted(key for key in set(ours) | set(theirs) if ours.get(key, 0) != theirs.get(key, 0))
            for key in differing[:20]:
                note(f"{macro} {kind} {key}: {ours.get(key, 0)} here, {theirs.get(key, 0)} in its own stream")
            record(f"{macro}_{kind}_differing", len(differing))

record("done", 1)
result.close()
note("done")
