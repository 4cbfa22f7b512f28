# Quadrant stream for the die's merge
# klayout -zz -r quadrant_gds.py -rd in_gds=QUADRANT.gds -rd kit="KIT.gds ..." -rd out_gds=OUT.gds
import sys

import pya

# Collect the kit's cell names
kit_cells = set()
for path in kit.split():
    kit_layout = pya.Layout()
    kit_layout.read(path)
    kit_cells.update(cell.name for cell in kit_layout.each_cell())
if not kit_cells:
    print("quadrant_gds: no kit cells read")
    sys.exit(1)

# Empty the quadrant's kit cells. The flow's merge reads the kit's streams
# and then this one, and KLayout adds a cell read twice into one: with the
# quadrant's own stream, run r20's die drew every kit cell that the quadrant
# uses twice (INVx1_ASAP7_75t_R with 102 shapes against the kit's 51).
layout = pya.Layout()
layout.read(in_gds)
emptied = 0
kept = 0
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear_shapes()
        emptied += 1
    else:
        kept += 1
if emptied == 0:
    print(f"quadrant_gds: none of {in_gds}'s cells is a kit cell")
    sys.exit(1)

layout.write(out_gds)
print(f"quadrant_gds: {emptied} kit cells emptied, {kept} own cells kept, written to {out_gds}")
