# Take the via out of the VDD ring's south-west corner

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
boxes = [box for swire in design.getBlock().findNet("VDD").getSWires() for box in swire.getWires()]
ring = [box for box in boxes if not box.isVia() and box.getWireShapeType() == "RING"]
west = min(box.xMin() for box in ring)
south = min(box.yMin() for box in ring)
width = max(box.xMax() - box.xMin() for box in ring if box.xMin() == west and box.yMax() - box.yMin() > box.xMax() - box.xMin())
height = max(box.yMax() - box.yMin() for box in ring if box.yMin() == south and box.xMax() - box.xMin() > box.yMax() - box.yMin())

# Remove every via in the corner square
removed = 0
for box in boxes:
    if box.isVia() and box.xMin() < west + width and box.yMin() < south + height:
        box.destroy(box)
        removed += 1
if removed == 0:
    sys.exit("ring_corner_open: no via at the south-west corner")
print(f"ring_corner_open: removed {removed} vias")
design.writeDb(sys.argv[2])
