# Cut the joint between the first south VDD pad and the VDD ring

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
pad = next(inst for inst in block.getInsts()
           if inst.getMaster().getName() == "sg13g2_IOPadVdd"
           and "gen_core_supply[0]" in inst.getName().replace("\\", ""))

# Remove the top-layer wires that lie on the pad's own supply pin
pins = [(layer.getName(), rect) for layer, rect in pad.findITerm("vdd").getGeometries()
        if layer.getName() in ("TopMetal1", "TopMetal2")]
removed = 0
for swire in block.findNet("VDD").getSWires():
    for box in list(swire.getWires()):
        if box.isVia() or box.getTechLayer().getName() not in ("TopMetal1", "TopMetal2"):
            continue
        for layer, rect in pins:
            if (layer == box.getTechLayer().getName() and box.xMin() < rect.xMax() and rect.xMin() < box.xMax()
                    and box.yMin() < rect.yMax() and rect.yMin() < box.yMax()):
                box.destroy(box)
                removed += 1
                break
if removed == 0:
    sys.exit("pad_joint_cut: no joint found on the pad's vdd pin")
print(f"pad_joint_cut: removed {removed} wires from {pad.getName()}")
design.writeDb(sys.argv[2])
