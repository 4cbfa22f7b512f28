# Stream check of a handed-off GDS
import sys
import pya

layout = pya.Layout()
layout.read(gds)

# Check the top cell
names = [cell.name for cell in layout.top_cells()]
if names != [top]:
    print(f"handoff: {gds} has top cells {names}, expected {top}")
    sys.exit(1)

# Check that each macro copy holds the macro's own geometry, not an empty reference
macros = [name for name in macros.split(",") if name] if "macros" in globals() else []
for entry in [top] + macros:
    name, _, copies = entry.partition(":")
    cell = layout.cell(name)
    if cell is None:
        print(f"handoff: {gds} has no cell {name}")
        sys.exit(1)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 or cell.child_instances() == 0:
        print(f"handoff: cell {name} in {gds} is empty ({shapes} shapes, {cell.child_instances()} instances)")
        sys.exit(1)
    if copies:
        placed = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name == name)
        if placed != int(copies):
            print(f"handoff: {top} in {gds} places {placed} copies of {name}, expected {copies}")
            sys.exit(1)
    print(f"handoff: {gds} cell {name} has {shapes} shapes and {cell.child_instances()} instances")
