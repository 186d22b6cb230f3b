# Colfax-L2C macro placement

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
design.readDb(f"{out}/2_2_pads.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Find the macros by master and generate index
wide_master = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
narrow_master = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
tag_master = "RM_IHPSG13_1P_256x64_c2_bm_bist"
patterns = {wide_master: ("A", r"gen_column\[(\d+)\]"),
            narrow_master: ("B", r"gen_column\[(\d+)\]"),
            tag_master: ("T", r"gen_copy\[(\d+)\]")}
macros = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master not in patterns:
        continue
    letter, pattern = patterns[master]
    found = re.search(pattern, inst.getName().replace("\\", ""))
    if not found:
        sys.exit(f"macros: no index in {inst.getName()}")
    macros[f"{letter}{found[1]}"] = inst
expected = [f"A{i}" for i in range(4)] + [f"B{i}" for i in range(4)] + [f"T{i}" for i in range(3)]
if sorted(macros) != sorted(expected):
    sys.exit(f"macros: found {sorted(macros)}, expected {expected}")


def size(name):
    master = macros[name].getMaster()
    return master.getWidth(), master.getHeight()


def snap(value, origin, step):
    return origin + (value - origin) // step * step


site_width = int(round(settings["site_width"] * dbu))
row_height = int(round(settings["row_height"] * dbu))
gap = int(round(settings["macro_gap"] * dbu))
halo = int(round(settings["macro_halo"] * dbu))
channel = int(round(settings["tag_channel"] * dbu))
wide_width, bank_height = size("A0")
narrow_width, _ = size("B0")
tag_width, tag_height = size("T0")
core_width = core.xMax() - core.xMin()
core_height = core.yMax() - core.yMin()

# Rows of the plan: name, orientation, x and y of the lower left corner
# R0 leaves the pins on the south edge, MX turns them to the north. Each
# column's wide and narrow macros stand side by side in one bank, so that a
# column's codeword is read and written in one place.
plan = []

# North bank along the north edge, pins facing south
bank_width = 2 * wide_width + 2 * narrow_width + 3 * gap
bank_x = core.xMin() + (core_width - bank_width) // 2
north_y = core.yMax() - bank_height
x = bank_x
for name in ("B0", "A0", "A1", "B1"):
    plan.append((name, "R0", x, north_y))
    x += size(name)[0] + gap

# South bank mirrored along the south edge, pins facing north
x = bank_x
for name in ("B2", "A2", "A3", "B3"):
    plan.append((name, "MX", x, core.yMin()))
    x += size(name)[0] + gap

# Tag column at the east end of the middle band, T0 above T1 facing one
# channel, T2 below T1 back to back with its pins facing south
# A row of the three across the middle band blocked every north-south route
# between the banks, since Metal2 and Metal3 lie under the macros'
# obstructions and Metal4 is held back over them. A column in the middle
# drew the logic into a ring round it, whose north and south sides could
# only talk across the column. At the east end the logic stands west of the
# column, and a band of rows between the column and the core's edge keeps
# the transmit port cells beside their pads.
port_band = int(round(settings["port_band"] * dbu))
column_height = 3 * tag_height + channel + gap
middle_low = core.yMin() + bank_height
middle_high = north_y
column_y = middle_low + (middle_high - middle_low - column_height) // 2
column_x = core.xMax() - port_band - halo - tag_width
plan.append(("T2", "R0", column_x, column_y))
plan.append(("T1", "MX", column_x, column_y + tag_height + gap))
plan.append(("T0", "R0", column_x, column_y + 2 * tag_height + gap + channel))

# The rows in front of a macro's pins, just beyond its keep-out
# They hold the pins' diodes (flow/macro_diodes.tcl) and the buffers that the
# ECO rounds set in front of the pins. A placement blockage keeps them free of
# other cells until the diodes go in at global routing (flow/route.tcl).
# Run closing-13 had the first 13 rows before tag macro T1's pins 93 to 98%
# full, and its first ECO round's clock buffer for T1's clock pins stood
# 100 um beyond them.
front_rows = int(settings["diode_rows"])


def front_strip(inst):
    """Lower and upper edge of the free rows before the macro's pin edge."""
    box = inst.getBBox()
    if inst.getOrient() == "R0":
        edge = box.yMin() - halo
        top = core.yMin() + (edge - core.yMin()) // row_height * row_height
        return top - front_rows * row_height, edge
    edge = box.yMax() + halo
    first = core.yMin() + -(-(edge - core.yMin()) // row_height) * row_height
    return edge, first + front_rows * row_height


# Place each macro on the site and row grid, rounding down, with a hard keep-out around it
core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
for name, orient, x, y in plan:
    inst = macros[name]
    x = snap(x, core.xMin(), site_width)
    y = snap(y, core.yMin(), row_height)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    keep_out = (max(box.xMin() - halo, core_box[0]), max(box.yMin() - halo, core_box[1]),
                min(box.xMax() + halo, core_box[2]), min(box.yMax() + halo, core_box[3]))
    odb.dbBlockage_create(block, *keep_out)
    low, high = front_strip(inst)
    odb.dbBlockage_create(block, box.xMin(), low, box.xMax(), high)
    print(f"macros: {name} {inst.getMaster().getName()} {orient} at "
          f"({(x - core.xMin()) / dbu:.2f}, {(y - core.yMin()) / dbu:.2f}) um from the core origin")

# Mark a band before each macro's pins for the registers on its outputs
# The regions carry no group, since the global placer diverges on regions this
# small. The placement script moves their registers into them instead.
band = int(round(settings["register_band"] * dbu))
flop_prefixes = ("sg13g2_df", "sg13g2_sdf")
for name, orient, _, _ in plan:
    inst = macros[name]
    box = inst.getBBox()
    registers = set()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getIoType() != "OUTPUT" or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if load.getInst().getMaster().getName().startswith(flop_prefixes):
                registers.add(load.getInst())
    if not registers:
        continue
    strip_low, strip_high = front_strip(inst)
    if orient == "R0":
        low, high = strip_low - band, strip_low
    else:
        low, high = strip_high, strip_high + band
    region = odb.dbRegion_create(block, f"registers_{name}")
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, box.xMin(), low, box.xMax(), high)
    for register in registers:
        region.addInst(register)
    print(f"macros: {len(registers)} output registers of {name} kept within {settings['register_band']:.0f} um "
          f"of the free rows before its pins")

design.writeDb(f"{out}/2_3_macros.odb")
print(f"macros: wrote {out}/2_3_macros.odb")
