# Colfax-L2C floorplan and scan targets

import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as flow_settings

path = sys.argv[1]
# A placed database has no tree or repair cells yet: its cells are then
# grown by the growth from placement to the final database before the target
# is applied, and the final database is judged as it is.
placed_stage = "--placed" in sys.argv[2:]
label = "check_targets"
settings = flow_settings.load()
print(f"{label}: reading {path} against {os.environ.get('FLOW_SETTINGS', 'flow/settings.tcl')}")
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
problems = []


def microns(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


def area(box):
    return microns(box.xMax() - box.xMin()) * microns(box.yMax() - box.yMin())


insts = list(block.getInsts())
# Fill cells carry no logic and are left out of the utilization
cells = [inst for inst in insts if inst.getMaster().isCore() and not inst.getMaster().isFiller()]
macros = [inst for inst in insts if inst.getMaster().isBlock()]
pads = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_IOPad")]

# Utilization: standard cells and macros over the core
cell_area = sum(area(inst.getBBox()) for inst in cells)
macro_area = sum(area(inst.getBBox()) for inst in macros)
core_area = area(core)
utilization = 100.0 * (cell_area + macro_area) / core_area
target, tolerance = settings["utilization"], settings["utilization_tolerance"]
print(f"{label}: utilization {utilization:.1f}% ({cell_area / 1e6:.3f} mm2 of cells, {macro_area / 1e6:.3f} mm2 "
      f"of macros, core {core_area / 1e6:.3f} mm2), target {target:.1f} +/- {tolerance:.1f}")
if placed_stage:
    growth = settings["placement_to_final_growth"]
    utilization = 100.0 * (cell_area * (1.0 + growth) + macro_area) / core_area
    print(f"{label}: placed database: {utilization:.1f}% with the cells grown by {100.0 * growth:.0f}%, "
          "as from placement to the final database")
if abs(utilization - target) > tolerance:
    problems.append(f"utilization {utilization:.1f}% is outside {target:.1f} +/- {tolerance:.1f}%")

# Die: the core plus the pad ring on each side, both square
ring = settings["core_ring"] + settings["pad_depth"] + settings["bond_pad"] + settings["seal_ring"]
core_side, die_side = microns(core.dx()), microns(die.dx())
print(f"{label}: core {core_side:.2f} um, die {die_side:.2f} um, ring {ring:.1f} um")
if core.dx() != core.dy() or die.dx() != die.dy():
    problems.append("the core or the die is not square")
margins = [microns(core.xMin() - die.xMin()), microns(core.yMin() - die.yMin()),
           microns(die.xMax() - core.xMax()), microns(die.yMax() - core.yMax())]
if not all(ring <= margin <= ring + 5.0 for margin in margins):
    problems.append(f"core margins {', '.join(f'{margin:.2f}' for margin in margins)} um, not the {ring:.1f} um ring "
                    "within 5 um")

# Keep-outs: no standard cell within a halo of any macro
halo = int(round(settings["macro_halo"] * dbu))
for macro in macros:
    box = macro.getBBox()
    inside = [cell.getName() for cell in cells
              if cell.getBBox().xMax() > box.xMin() - halo and cell.getBBox().xMin() < box.xMax() + halo
              and cell.getBBox().yMax() > box.yMin() - halo and cell.getBBox().yMin() < box.yMax() + halo]
    if inside:
        problems.append(f"{len(inside)} cells within {settings['macro_halo']:.0f} um of {plain(macro.getName())}, "
                        f"such as {plain(inside[0])}")

# Pads: counts per side as planned, sides, orientation and order as set
planned_sides = {"south": (15, 2, 2, 1, 1), "north": (6, 2, 2, 1, 1), "west": (23, 1, 1, 1, 1), "east": (23, 1, 1, 1, 1)}
orientations = {"south": "R0", "north": "R180", "west": "R270", "east": "R90"}
supply_masters = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss", "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
supply_groups = {"vdd": "gen_core_supply", "vss": "gen_core_supply", "iovdd": "gen_io_supply", "iovss": "gen_io_supply"}


def pad_of(token):
    if ":" in token:
        kind, index = token.split(":")
        pattern = re.compile(rf"{supply_groups[kind]}\[{index}\]\.")
        found = [inst for inst in pads if inst.getMaster().getName() == supply_masters[kind] and pattern.search(plain(inst.getName()))]
    else:
        port = block.findBTerm(token)
        found = [] if port is None else [iterm.getInst() for iterm in port.getNet().getITerms() if iterm.getInst() in pads]
    return found[0] if len(found) == 1 else None


def side_of(inst):
    box = inst.getBBox()
    middle_x, middle_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    if box.yMax() <= core.yMin():
        return "south", middle_x
    if box.yMin() >= core.yMax():
        return "north", middle_x
    if box.xMax() <= core.xMin():
        return "west", middle_y
    if box.xMin() >= core.xMax():
        return "east", middle_y
    return "core", 0


seen = set()
for side, (count, vdd, vss, iovdd, iovss) in planned_sides.items():
    tokens = settings.get(f"pads_{side}", [])
    kinds = [token.split(":")[0] if ":" in token else "signal" for token in tokens]
    if (len(tokens), kinds.count("vdd"), kinds.count("vss"), kinds.count("iovdd"), kinds.count("iovss")) != \
            (count, vdd, vss, iovdd, iovss):
        problems.append(f"{side}: the settings list {len(tokens)} pads, not the planned {count} with "
                        f"{vdd} VDD, {vss} VSS, {iovdd} IOVDD and {iovss} IOVSS")
    placed = []
    for token in tokens:
        inst = pad_of(token)
        if inst is None:
            problems.append(f"{side}: no single pad cell for {token}")
            continue
        seen.add(inst.getName())
        where, along = side_of(inst)
        if where != side:
            problems.append(f"{token}: on the {where} side, set for the {side}")
        if inst.getOrient() != orientations[side]:
            problems.append(f"{token}: orientation {inst.getOrient()}, not {orientations[side]} facing the core")
        placed.append((along, token, inst))
    order = [token for _, token, _ in sorted(placed, key=lambda item: item[0])]
    if order != [token for _, token, _ in placed]:
        problems.append(f"{side}: pads run {' '.join(order)}")
    # Core supplies stand in the middle third of the side
    span = core.xMin(), core.xMax()
    if side in ("west", "east"):
        span = core.yMin(), core.yMax()
    third = (span[1] - span[0]) / 3
    for along, token, _ in placed:
        if token.split(":")[0] in ("vdd", "vss") and not span[0] + third <= along <= span[1] - third:
            problems.append(f"{token}: core supply pad outside the middle third of the {side} side")
    # A filler must separate every two pads
    edges = sorted((inst.getBBox().xMin(), inst.getBBox().xMax()) if side in ("south", "north")
                   else (inst.getBBox().yMin(), inst.getBBox().yMax()) for _, _, inst in placed)
    for (_, end), (start, _) in zip(edges, edges[1:]):
        if start - end < dbu:
            problems.append(f"{side}: two pads abut with no filler between them")
unplaced = [plain(inst.getName()) for inst in pads if inst.getName() not in seen]
if unplaced:
    problems.append(f"{len(unplaced)} pad cells are in no side's list, such as {unplaced[0]}")
print(f"{label}: {len(seen)} of {len(pads)} pads on their planned sides")

# Macros: the pin edge faces the band that holds the output registers
for macro in macros:
    box = macro.getBBox()
    pin_y, outputs = [], set()
    for iterm in macro.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() != "SIGNAL":
            continue
        pin_box = iterm.getBBox()
        pin_y.append((pin_box.yMin() + pin_box.yMax()) / 2)
        if mterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            outputs.add(iterm.getNet().getName())
    facing = "south" if sum(pin_y) / len(pin_y) < (box.yMin() + box.yMax()) / 2 else "north"
    front = box.yMin() - halo if facing == "south" else box.yMax() + halo
    if not core.yMin() <= front <= core.yMax():
        problems.append(f"{plain(macro.getName())}: pins face the {facing} core edge")
    loads = [iterm.getInst().getBBox() for net_name in outputs for iterm in block.findNet(net_name).getITerms()
             if iterm.getInst() in cells and iterm.getIoType() == "INPUT"]
    if not loads:
        problems.append(f"{plain(macro.getName())}: no cell reads its outputs")
        continue
    middle = sum((load.yMin() + load.yMax()) / 2 for load in loads) / len(loads)
    beyond = middle < box.yMin() if facing == "south" else middle > box.yMax()
    if not beyond:
        problems.append(f"{plain(macro.getName())}: pins face {facing}, but the cells reading them lie "
                        f"{'above' if facing == 'south' else 'below'} its pin edge")
print(f"{label}: {len(macros)} macros judged for pin direction")

# Scan: every flop a scan flop, but for the listed ones
exempt = settings.get("scan_exempt", [])
exempt_patterns = exempt[0::2]
flops = [inst for inst in cells if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
plain_flops = [inst for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
unlisted = [plain(inst.getName()) for inst in plain_flops
            if not any(re.fullmatch(pattern.replace("*", ".*"), plain(inst.getName())) for pattern in exempt_patterns)]
print(f"{label}: {len(flops) - len(plain_flops)} of {len(flops)} flops are scan flops, {len(plain_flops) - len(unlisted)} listed as exempt")
if not flops:
    problems.append("the design has no flops")
if unlisted:
    problems.append(f"{len(unlisted)} flops are not scan flops and not listed, such as {unlisted[0]}")

# Routing layers: signals on Metal1 up to the specification's top layer
with open("signoff/colfax_l2c.limits.toml", "rb") as handle:
    top_layer = tomllib.load(handle)["routing"]["top_layer"]
technology = db.getTech()
levels = {layer.getName(): layer.getRoutingLevel() for layer in technology.getLayers() if layer.getType() == "ROUTING"}
for key in ("min_routing_layer", "max_routing_layer"):
    name = settings[key]
    if name not in levels or not levels["Metal1"] <= levels[name] <= levels[top_layer]:
        problems.append(f"{key} {name} lies outside Metal1 to {top_layer}")
for port in block.getBTerms():
    if port.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    for pin in port.getBPins():
        for shape in pin.getBoxes():
            if levels.get(shape.getTechLayer().getName(), 99) > levels[top_layer]:
                problems.append(f"port {port.getName()} has a pin on {shape.getTechLayer().getName()}, above {top_layer}")
for grid in block.getTrackGrids():
    layer = grid.getTechLayer()
    if levels.get(layer.getName(), 99) > levels[top_layer] or not layer.getName().startswith("Metal"):
        continue
    steps = (grid.getGridPatternX(0)[2], grid.getGridPatternY(0)[2])
    wanted = (int(round(settings["track_pitch_x"] * dbu)), int(round(settings["track_pitch_y"] * dbu)))
    if steps != wanted:
        problems.append(f"{layer.getName()} tracks step {steps}, not {wanted}")
print(f"{label}: signal layers {settings['min_routing_layer']} to {settings['max_routing_layer']}, top allowed {top_layer}")

for problem in problems:
    print(f"{label}: {problem}")
if problems:
    print(f"{label}: FAIL, {len(problems)} problems")
    sys.exit(1)
print(f"{label}: PASS")
