# Colfax-L2C supply feed points against the layout
#
# The drop analyses feed each core supply net on the core ring in front of
# its pads, since they see no metal inside the pad cells. This script derives
# those points from a database (core supply pads, core edge and the ring in
# flow/settings.tcl) and checks them against [power] sources of the sign-off
# configuration. With --print it prints the TOML lines that it derives.

import argparse
import os
import sys
import tomllib

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as flow_settings

label = "check_sources"
parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("--config", default="signoff/colfax_l2c.toml")
parser.add_argument("--print", action="store_true", dest="print_lines")
arguments = parser.parse_args()

settings = flow_settings.load()
tech = Tech()
design = Design(tech)
design.readDb(arguments.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Centre lines of the ring: VSS inside, VDD outside, each offset from the core
offset = settings["ring_offset"]
width = settings["ring_width"]
spacing = settings["ring_spacing"]
inset = {"VSS": offset + width / 2, "VDD": offset + width + spacing + width / 2}
masters = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}

derived = {"VDD": [], "VSS": []}
for inst in block.getInsts():
    net = masters.get(inst.getMaster().getName())
    if net is None:
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    # The ring's horizontal sides lie on TopMetal2, its upright sides on TopMetal1
    if box.yMax() <= core.yMin():
        point = ["TopMetal2", round(x, 2), round(core.yMin() / dbu - inset[net], 2)]
    elif box.yMin() >= core.yMax():
        point = ["TopMetal2", round(x, 2), round(core.yMax() / dbu + inset[net], 2)]
    elif box.xMax() <= core.xMin():
        point = ["TopMetal1", round(core.xMin() / dbu - inset[net], 2), round(y, 2)]
    elif box.xMin() >= core.xMax():
        point = ["TopMetal1", round(core.xMax() / dbu + inset[net], 2), round(y, 2)]
    else:
        sys.exit(f"{label}: pad {inst.getName()} lies inside the core")
    derived[net].append(point)
for net in derived:
    derived[net].sort(key=lambda point: (point[0] != "TopMetal2", point[2] if point[0] == "TopMetal2" else point[1],
                                         point[1] if point[0] == "TopMetal2" else point[2]))
    print(f"{label}: {net}: {len(derived[net])} core supply pads")

if arguments.print_lines:
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for layer, x, y in derived[net]:
            print(f'  ["{layer}", {x}, {y}],')
        print("]")

# Compare with the configuration, in any order, to 0.01 um
with open(arguments.config, "rb") as handle:
    config = tomllib.load(handle)
sources = config.get("power", {}).get("sources", {})
problems = []
for net in ("VDD", "VSS"):
    given = sources.get(net)
    if not given:
        problems.append(f"no [power] sources.{net} in {arguments.config}")
        continue
    for point in derived[net]:
        if not any(g[0] == point[0] and abs(g[1] - point[1]) < 0.01 and abs(g[2] - point[2]) < 0.01 for g in given):
            problems.append(f"{net}: no feed point at {point} in {arguments.config}")
    for point in given:
        if not any(d[0] == point[0] and abs(d[1] - point[1]) < 0.01 and abs(d[2] - point[2]) < 0.01
                   for d in derived[net]):
            problems.append(f"{net}: feed point {point} lies in front of no core supply pad")
for problem in problems:
    print(f"{label}: {problem}")
print(f"{label}: {'FAIL' if problems else 'PASS'}")
sys.exit(1 if problems else 0)
