# Colfax-L2C link port cells beside their pads

import os
import sys

from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
source = sys.argv[1] if len(sys.argv) > 1 else f"{out}/placed.odb"
target = sys.argv[2] if len(sys.argv) > 2 else f"{out}/4_1_ports.odb"
label = "ports"
# Depth into the core at which the moved cells are set, before legalization
inset = 12.0

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def plain(name):
    return name.replace("\\", "")


def pad_of(port):
    for iterm in block.findBTerm(port).getNet().getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            return iterm.getInst()
    raise SystemExit(f"{label}: no pad cell on port {port}")


def is_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def output_cone(net):
    """Cells from an output pad back to its launching flops or clock gate: buffers, the scan multiplexer and the DDR XOR."""
    cells, pending = [], [net]
    while pending:
        inst = driver_of(pending.pop())
        if inst is None or inst in cells:
            continue
        name = inst.getMaster().getName()
        if is_flop(inst) or name.startswith("sg13g2_slgcp"):
            # A flop launches the data, and the clock gate the forwarded clock
            cells.append(inst)
            continue
        if not name.startswith(("sg13g2_buf", "sg13g2_mux2", "sg13g2_xor2")):
            continue
        cells.append(inst)
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getMTerm().getName() != "S":
                pending.append(iterm.getNet())
    return cells


def input_flops(net):
    """Flops that capture an input pad's net on D, through buffers."""
    flops, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_flop(inst) and iterm.getMTerm().getName() == "D":
                flops.append(inst)
            elif inst.getMaster().getName().startswith("sg13g2_buf"):
                pending.append(inst.findITerm("X").getNet())
    return flops


# Collect the DDR cells of each link data pin, and the forwarded clock's gate
# Only the DDR path is moved. Valid and ready are sampled by triplicated
# registers, whose copies are kept apart on purpose.
moves = []
for bit in range(16):
    pad = pad_of(f"rx_data[{bit}]")
    moves.append((pad, input_flops(pad.findITerm("p2c").getNet())))
    pad = pad_of(f"tx_data[{bit}]")
    moves.append((pad, output_cone(pad.findITerm("c2p").getNet())))
pad = pad_of("tx_clk")
moves.append((pad, output_cone(pad.findITerm("c2p").getNet())))

# Set each group just inside the core edge that faces its pad
moved = 0
for pad, cells in moves:
    box = pad.getBBox()
    middle = (box.yMin() + box.yMax()) // 2
    west = box.xMax() <= core.xMin()
    if not west and box.xMin() < core.xMax():
        raise SystemExit(f"{label}: pad {plain(pad.getName())} is not on the west or east side")
    for inst in cells:
        if inst.isFixed():
            continue
        width = inst.getMaster().getWidth()
        x = core.xMin() + int(inset * dbu) if west else core.xMax() - int(inset * dbu) - width
        inst.setLocation(x, middle)
        moved += 1
    print(f"{label}: {len(cells)} cells to {plain(pad.getName())}: {', '.join(plain(inst.getName()) for inst in cells[:4])}")
print(f"{label}: {moved} cells set beside their pads, to be legalized with the next detailed placement")

design.writeDb(target)
print(f"{label}: wrote {target}")
