# Colfax-L2C pad ring

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as flow_settings

settings = flow_settings.load()
out = os.environ["FLOW_OUT"]

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/2_1_floorplan.odb")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"pads: no master {name}")
    return found


die = block.getDieArea()
die_side = die.xMax() / dbu
io_offset = settings["seal_ring"] + settings["bond_pad"]
depth = settings["pad_depth"]
width = settings["pad_width"]
row_start = io_offset + depth
row_length = die_side - 2 * row_start
pitch = row_length / settings["pads_per_side"]
print(f"pads: die {die_side:.0f} um, row {row_length:.0f} um between corners, pitch {pitch:.2f} um")

# Find pads by the port they serve, and supply pads by master and generate index
supply_masters = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss",
                  "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
supply_groups = {"vdd": "gen_core_supply", "vss": "gen_core_supply",
                 "iovdd": "gen_io_supply", "iovss": "gen_io_supply"}


def find_pad(token):
    if ":" in token:
        kind, index = token.split(":")
        pattern = re.compile(rf"{supply_groups[kind]}\[{index}\]\.")
        found = [inst for inst in block.getInsts() if inst.getMaster().getName() == supply_masters[kind]
                 and pattern.search(inst.getName().replace("\\", ""))]
    else:
        port = block.findBTerm(token)
        if port is None:
            sys.exit(f"pads: no port {token}")
        found = [iterm.getInst() for iterm in port.getNet().getITerms()
                 if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad")]
    if len(found) != 1:
        sys.exit(f"pads: {token} matches {len(found)} pad cells")
    return found[0]


# Place each side's pads at the common pitch, centred on the side
# Orientation turns each pad's core edge towards the core.
sides = {
    "south": ("R0", lambda along: (along, io_offset)),
    "north": ("R180", lambda along: (along, die_side - io_offset - depth)),
    "west": ("R270", lambda along: (io_offset, along)),
    "east": ("R90", lambda along: (die_side - io_offset - depth, along)),
}
placed = {}
for side, (orient, place) in sides.items():
    tokens = settings[f"pads_{side}"]
    first = row_start + (row_length - len(tokens) * pitch) / 2 + (pitch - width) / 2
    starts = []
    for number, token in enumerate(tokens):
        inst = find_pad(token)
        along = round(first + number * pitch)
        x, y = place(along)
        inst.setOrient(orient)
        inst.setLocation(to_dbu(x), to_dbu(y))
        inst.setPlacementStatus("FIRM")
        starts.append((along, inst, token))
    placed[side] = starts
    print(f"pads: {side} {len(tokens)} pads from {starts[0][0]} um to {starts[-1][0] + width:.0f} um")

# Place the corner cells, turned so that their rails meet both rows
corner = master("sg13g2_Corner")
low, high = io_offset, die_side - io_offset - depth
for name, orient, x, y in (("corner_south_west", "R0", low, low), ("corner_south_east", "MY", high, low),
                           ("corner_north_west", "MX", low, high), ("corner_north_east", "R180", high, high)):
    inst = odb.dbInst_create(block, corner, name)
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")

# Fill every gap in the rows with I/O fillers, largest first
# Gaps are whole microns, so the 1 um filler always closes them. Every pair of
# pads then has filler between them, which the kit's supply pads need.
fillers = sorted((master(name) for name in ("sg13g2_Filler10000", "sg13g2_Filler4000", "sg13g2_Filler2000",
                                            "sg13g2_Filler1000", "sg13g2_Filler400", "sg13g2_Filler200")),
                 key=lambda cell: -cell.getWidth())
filler_count = 0
for side, starts in placed.items():
    orient, place = sides[side]
    edges = [row_start] + [edge for along, _, _ in starts for edge in (along, along + width)] + [die_side - row_start]
    for gap_start, gap_end in zip(edges[0::2], edges[1::2]):
        position = gap_start
        while position < gap_end - 1e-6:
            cell = next(cell for cell in fillers if cell.getWidth() / dbu <= gap_end - position + 1e-6)
            inst = odb.dbInst_create(block, cell, f"io_fill_{side}_{filler_count}")
            x, y = place(position)
            inst.setOrient(orient)
            inst.setLocation(to_dbu(x), to_dbu(y))
            inst.setPlacementStatus("FIRM")
            position += cell.getWidth() / dbu
            filler_count += 1
print(f"pads: {filler_count} I/O fillers")

# Make the supply nets, so that bond pads and ports can join them
supply_nets = {}
for name, kind in (("VDD", "POWER"), ("VSS", "GROUND"), ("IOVDD", "POWER"), ("IOVSS", "GROUND")):
    net = block.findNet(name) or odb.dbNet_create(block, name)
    net.setSpecial()
    net.setSigType(kind)
    supply_nets[name] = net

# Place a bond pad outside every pad and join it to the pad's outer pin
# Each bond pad carries its port's pin, so the supply nets are fed only at
# the supply pads. Signal pins stay on the top routing layer.
bond = master(settings["bond_pad_master"])
bond_size = bond.getWidth() / dbu
supply_layer = db.getTech().findLayer("TopMetal2")
signal_layer = db.getTech().findLayer(settings["max_routing_layer"])
outer = {"south": lambda x, y: (x + (width - bond_size) / 2, y - bond_size),
         "north": lambda x, y: (x + (width - bond_size) / 2, y + depth),
         "west": lambda x, y: (x - bond_size, y + (width - bond_size) / 2),
         "east": lambda x, y: (x + depth, y + (width - bond_size) / 2)}
for side, starts in placed.items():
    orient, place = sides[side]
    for along, pad, token in starts:
        x, y = place(along)
        bx, by = outer[side](x, y)
        inst = odb.dbInst_create(block, bond, f"bond_{pad.getName()}")
        inst.setLocation(to_dbu(bx), to_dbu(by))
        inst.setPlacementStatus("FIRM")
        if ":" in token:
            net = supply_nets[token.split(":")[0].upper()]
            port = block.findBTerm(net.getName())
            if port is None:
                port = odb.dbBTerm_create(net, net.getName())
                port.setIoType("INOUT")
                port.setSigType(net.getSigType())
        else:
            port = block.findBTerm(token)
            net = port.getNet()
        layer = supply_layer if ":" in token else signal_layer
        pin = odb.dbBPin_create(port)
        odb.dbBox_create(pin, layer, to_dbu(bx), to_dbu(by), to_dbu(bx + bond_size), to_dbu(by + bond_size))
        pin.setPlacementStatus("FIRM")
        inst.findITerm("pad").connect(net)

        # Leave the signal port's net out of routing
        # The bond pad abuts the pad cell's outer pin on every metal layer, so
        # the net needs no wire, and the routers would see it in cells of the
        # pad ring that have no capacity.
        if ":" not in token:
            net.setSpecial()

design.writeDb(f"{out}/2_2_pads.odb")
print(f"pads: wrote {out}/2_2_pads.odb")
