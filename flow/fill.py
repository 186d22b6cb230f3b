# Colfax-L2C seal ring and fill

import math
import os
import sys
import tempfile
import time
import traceback
from array import array

import pya

out = os.environ["FLOW_OUT"]
source = os.environ.get("FLOW_FILL_IN", f"{out}/final_cells.gds")
seal = os.environ.get("FLOW_FILL_SEAL", f"{out}/sealring.gds")
target = os.environ.get("FLOW_FILL_OUT", f"{out}/final.gds")
design = "colfax_l2c"
label = "fill"
# Global densities aimed at, inside the kit's limits (Activ 35 to 55%,
# GatPoly at least 15%, Metal1 to Metal5 35 to 60%)
fill_targets = {"Activ": 0.44, "GatPoly": 0.22, "Metal": 0.46}

layout = pya.Layout()
layout.read(source)
top = layout.cell(design)
if top is None:
    sys.exit(f"{label}: no cell {design} in {source}")
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Flatten the kit's seal ring into the top cell
# Extra shapes must sit in the design's own top cell, with no cell above it.
layout.read(seal)
ring = layout.cell("sealring")
if ring is None:
    sys.exit(f"{label}: no sealring cell in {seal}")
for index in layout.layer_indexes():
    top.shapes(index).insert(pya.Region(ring.begin_shapes_rec(index)))
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()
die = top.bbox()
print(f"{label}: seal ring flattened into {design}, die {die.width() * dbu:.1f} um")

# Fill only inside the seal ring's inner edge
seal_inner = 36.4
inside = die.enlarged(-microns(seal_inner + 2.0), -microns(seal_inner + 2.0))

# Fill only a window of the die when one is given, to check the fill on a clip
window = os.environ.get("FLOW_FILL_WINDOW")
if window:
    inside &= pya.DBox(*map(float, window.split())).to_itype(dbu)
    print(f"{label}: fill limited to {inside.to_dtype(dbu)}")

# Find the metal layers that each macro's abstract names, in pins or obstructions
macro_prefix = "RM_IHPSG13"
macro_layers = {}
for path in os.environ.get("FLOW_LEFS", "").split():
    with open(path) as lef:
        macro = None
        for line in lef:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1] if fields[1].startswith(macro_prefix) else None
                if macro:
                    macro_layers[macro] = set()
            elif macro and len(fields) >= 2 and fields[0] == "LAYER":
                macro_layers[macro].add(fields[1])

# Outline every placed cell, and block whole pad cells and bond pads
# A macro is blocked whole only on the metal layers that its LEF names. The
# router may use the other layers over it, so the macro's own layout has none
# there (the SRAMs name no Metal5), and fill may go there too.
dense = (macro_prefix, "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")
metal_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
placed = pya.Region()
blocked = pya.Region()
metal_blocked = {number: pya.Region() for number in metal_numbers.values()}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    placed.insert(instance.bbox())
    if name.startswith(macro_prefix):
        master = next((macro for macro in macro_layers if name.startswith(macro)), None)
        if master is None:
            sys.exit(f"{label}: no LEF among FLOW_LEFS for macro {name}")
        for layer_name, number in metal_numbers.items():
            if layer_name in macro_layers[master]:
                metal_blocked[number].insert(instance.bbox())
    elif name.startswith(dense):
        blocked.insert(instance.bbox())
placed.merge()
blocked.merge()
for number in metal_blocked:
    metal_blocked[number] = (metal_blocked[number] + blocked).merged()
print(f"{label}: {placed.area() * dbu * dbu / 1e6:.3f} mm2 under cells, {blocked.area() * dbu * dbu / 1e6:.3f} mm2 "
      "of it blocked whole outside the macros")
for layer_name, number in metal_numbers.items():
    print(f"{label}: {layer_name}: {metal_blocked[number].area() * dbu * dbu / 1e6:.3f} mm2 blocked whole")


def drawn(number, datatype=0):
    """Shapes of one layer in the top cell and the standard cells, with the dense cells left out."""
    shapes = top.begin_shapes_rec(layer(number, datatype))
    for pattern in dense:
        shapes.unselect_cells(f"{pattern}*")
    region = pya.Region(shapes)
    region.merge()
    return region


def lattice(size_x, size_y, step_x, step_y, shift_x=0.0, shift_y=0.0):
    """Fill boxes on a fixed grid over the fill area, its origin shifted by the given amounts."""
    width, height, pitch_x, pitch_y = microns(size_x), microns(size_y), microns(step_x), microns(step_y)
    columns = range(inside.left + microns(shift_x), inside.right - width, pitch_x)
    rows = range(inside.bottom + microns(shift_y), inside.top - height, pitch_y)
    boxes = pya.Region()
    if not columns or not rows:
        return boxes

    # Expand the grid from an arrayed cell, since millions of boxes inserted one by one take minutes
    grid = pya.Layout()
    grid.dbu = dbu
    index = grid.layer(0, 0)
    unit = grid.create_cell("unit")
    unit.shapes(index).insert(pya.Box(0, 0, width, height))
    block = grid.create_cell("block")
    block.insert(pya.CellInstArray(unit.cell_index(), pya.Trans(columns[0], rows[0]), pya.Vector(pitch_x, 0),
                                   pya.Vector(0, pitch_y), len(columns), len(rows)))
    boxes.insert(block.begin_shapes_rec(index))
    return boxes


def bands(blocked, vertical, length, step, shift, widest=5.0, spacing=0.45):
    """Boxes as wide as each free gap, cut from bands of the given length that run across the wires."""
    length_dbu = microns(length)
    starts = range((inside.bottom if vertical else inside.left) + microns(shift),
                   (inside.top if vertical else inside.right) - length_dbu, microns(step))
    strips = pya.Region([pya.Box(inside.left, start, inside.right, start + length_dbu) if vertical
                         else pya.Box(start, inside.bottom, start + length_dbu, inside.top) for start in starts])

    # Keep the parts of the free ground that span a band's whole length
    # Shrinking by just under half the length leaves a 2 nm sliver where
    # the band is free end to end, and growing it back gives that box.
    half = length_dbu // 2 - 1
    pieces = (pya.Region(inside) - blocked) & strips
    if vertical:
        boxes = pieces.sized(0, -half, 2).sized(0, half, 2).rectangles().with_bbox_height(length_dbu, length_dbu + 1, False)
    else:
        boxes = pieces.sized(-half, 0, 2).sized(half, 0, 2).rectangles().with_bbox_width(length_dbu, length_dbu + 1, False)

    # Cut boxes wider than the kit's 5 um into 4 um pieces, then drop any under 1 um
    def across(region, low, high=None):
        return region.with_bbox_width(low, high, False) if vertical else region.with_bbox_height(low, high, False)

    wide = across(boxes, microns(widest) + 1)
    if not wide.is_empty():
        piece, gap = microns(widest - 1.0), microns(spacing)
        cuts = pya.Region([pya.Box(x + piece, inside.bottom, x + piece + gap, inside.top) if vertical
                           else pya.Box(inside.left, x + piece, inside.right, x + piece + gap)
                           for x in range(inside.left if vertical else inside.bottom,
                                          inside.right if vertical else inside.top, piece + gap)])
        boxes = (boxes - wide) + (wide - cuts)
    return across(boxes, microns(1.0), microns(widest) + 1)


shape_store = pya.DeepShapeStore()


def coverage(number):
    """Drawn shapes and fill of one layer, merged."""
    region = pya.Region(top.begin_shapes_rec(layer(number, 0)), shape_store) \
        + pya.Region(top.begin_shapes_rec(layer(number, 22)), shape_store)
    return region.merged()


def density(number):
    """Share of the die that a layer covers, drawn shapes and fill together."""
    return coverage(number).area() / die.area()


# Density windows are 800 um, stepped by 400 um, so fill is thinned per 400 um tile
tile_size = microns(400.0)
tiles = [pya.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top))
         for x in range(die.left, die.right, tile_size) for y in range(die.bottom, die.top, tile_size)]
tile_rows = len(range(die.bottom, die.top, tile_size))


def tile_of(box):
    """Index of the tile that holds a box's centre."""
    center = box.center()
    return (center.x - die.left) // tile_size * tile_rows + (center.y - die.bottom) // tile_size


def tile_area(region, tile):
    """Area of a merged region inside one tile, from the polygons that reach the tile."""
    # Region.area with a box walks every polygon of the die, about 9 s a tile on
    # Metal1. Only the merged polygons that reach the tile are clipped and summed
    # here, with no second merge, so the sum is the same.
    shapes, trans = region.begin_merged_shapes_rec()
    shapes.region = tile
    near = pya.Region(shapes, trans)
    near.merged_semantics = False
    return near.area(tile)


def spread(boxes, needed):
    """Split boxes into an evenly spread share that covers the needed area and the rest."""
    if not boxes:
        return [], []
    count = min(len(boxes), max(0, math.ceil(needed * len(boxes) / area_of(boxes))))
    chosen = {index * len(boxes) // count for index in range(count)} if count else set()
    return [box for index, box in enumerate(boxes) if index in chosen], \
        [box for index, box in enumerate(boxes) if index not in chosen]


def area_of(boxes):
    return sum(box.area() for box in boxes)


def corners(region):
    """Corners of every box of a region, in the region's own order."""
    values = array("q")
    for polygon in region.each():
        box = polygon.bbox()
        values.extend((box.left, box.bottom, box.right, box.top))
    return values


# Corners of each layer's fill boxes, by layer number
fill_boxes = {}


def fill(name, number, keepout, passes, spacing, target, end_cap_over=None):
    """Add boxes that clear the keepout whole, pass by pass, until every tile and the die reach the target density."""
    present = coverage(number)
    needed = [target * tile.area() - tile_area(present, tile) for tile in tiles]
    needed_die = target * die.area() - present.area()

    # Merge the keepout once, since every pass would otherwise merge it again in its Boolean
    keepout = keepout.merged()
    total = pya.Region()
    for spec in passes:
        if max(needed) <= 0 and needed_die <= 0:
            break

        # Clip the boxes and keep the whole ones, since a Boolean is far faster than an interaction test
        # A single Boolean against the keepout and the spaced fill gives the same boxes as two in a row.
        blocked_now = keepout + total.sized(microns(spacing))
        if spec[0] == "bands":
            boxes = bands(blocked_now, *spec[1:])
            shape = f"in {spec[2]} um bands (shifted by {spec[4]} um)"
        else:
            size_x, size_y, step_x, step_y, *shift = spec
            area = microns(size_x) * microns(size_y)
            boxes = (lattice(size_x, size_y, step_x, step_y, *shift) - blocked_now).with_area(area, area + 1, False)
            shape = f"of {size_x} x {size_y} um (grid shifted by {shift or [0, 0]} um)"

        # Drop boxes whose edges lie within the end cap of another layer's fill, with the kit's own GFil.j test
        if end_cap_over is not None:
            short = end_cap_over.enclosed_check(boxes, microns(0.18), False, pya.Region.Projection, 90)
            dropped = boxes.interacting(short.second_edges())
            boxes -= dropped
            print(f"{label}: {name}: {dropped.count()} boxes dropped for an end cap under 0.18 um")

        # Take just enough boxes of each tile, spread evenly, to reach its target
        # A share over the whole die alone would thin the fill evenly, and
        # leave the windows of dense macros and routing under the local minimum.
        candidates = [[] for _ in tiles]
        for box in boxes.each():
            candidates[tile_of(box.bbox())].append(box)
        kept = []
        rest = []
        for index, found in enumerate(candidates):
            taken, left = spread(found, needed[index])
            kept += taken
            rest += left
            needed[index] -= area_of(taken)
        needed_die -= area_of(kept)

        # Then take from the rest until the die reaches its target
        taken, left = spread(rest, needed_die)
        kept += taken
        needed_die -= area_of(taken)
        if kept:
            total.insert(kept)
        print(f"{label}: {name}: {boxes.count()} boxes {shape} fit, {len(kept)} kept, "
              f"{area_of(kept) * dbu * dbu:.0f} um2")
    top.shapes(layer(number, 22)).insert(total)
    fill_boxes[number] = corners(total)
    print(f"{label}: {name}: {100.0 * present.area() / die.area():.1f}% drawn, {total.count()} fill boxes, "
          f"{100.0 * density(number):.1f}% with fill, target {100.0 * target:.0f}%")
    return total


# Fill Activ and GatPoly outside every cell, clear of the seal ring
# Device layers must not lie over a cell, so only the free ground around
# the macros, between the rows' ends and the pad ring, and in the pad ring's
# outer band is filled. GatPoly fill crosses Activ fill as in the kit's own
# fill, so its first grid is locked to the Activ grid. Each 4.2 um GatPoly
# box overhangs a 3.4 um Activ box by 0.4 um at both ends, and its edges
# along the other axis keep 0.4 um or more from the Activ edges, which
# clears the kit's 0.18 um end cap (GFil.j) on both axes.
def fill_devices():
    device_keepout = placed.sized(microns(1.2))
    for number in (1, 5, 6, 14, 26, 31):
        device_keepout += pya.Region(top.shapes(layer(number, 0))).sized(microns(1.2))
    activ_fill = fill("Activ", 1, device_keepout, [(3.4, 3.4, 5.0, 5.0), (1.6, 1.6, 2.6, 2.6)], 1.0,
                      fill_targets["Activ"])
    fill("GatPoly", 5, device_keepout, [(4.2, 1.4, 5.0, 2.5, 4.6, 0.5), (2.0, 0.8, 3.0, 1.8)], 1.0,
         fill_targets["GatPoly"], end_cap_over=activ_fill)


# Fill Metal1 to Metal5 wherever the wires leave room, over the rows too
# Fill keeps the kit's 0.42 um from wires and 0.45 um from other fill. After
# the 4 um squares, each layer is cut into bands across its wires, 4, 2 and
# then 1 um long, and every free gap that spans a band end to end becomes one
# box as wide as the gap. Grids of fixed boxes filled only the gaps they
# happened to line up with, which left the middle of the core under 25% on
# Metal2 to Metal4 in run final-2, and one Metal2 window at 24.89% in run
# column-east even with boxes centred between the tracks (M2Fil.h).
def fill_metal(name, number, vertical):
    square_pass = [(4.0, 4.0, 4.45, 4.45)]
    band_passes = [("bands", vertical, 4.0, 4.45, 0.0), ("bands", vertical, 2.0, 2.45, 1.0),
                   ("bands", vertical, 1.0, 1.45, 0.3)]
    small_pass = [(1.0, 1.0, 1.45, 1.45, 0.7, 0.7)]
    keepout = metal_blocked[number].sized(microns(1.0)) + drawn(number).sized(microns(0.42)) \
        + drawn(number, 2).sized(microns(0.42)) + drawn(26).sized(microns(1.0))
    fill(name, number, keepout, square_pass + band_passes + small_pass, 0.45, fill_targets["Metal"])


# Routing direction of each metal layer on the platform
jobs = [("Activ and GatPoly", (1, 5), fill_devices)]
for name, number, vertical in (("Metal1", 8, False), ("Metal2", 10, True), ("Metal3", 30, False),
                               ("Metal4", 50, True), ("Metal5", 67, False)):
    jobs.append((name, (number,), lambda name=name, number=number, vertical=vertical:
                 fill_metal(name, number, vertical)))

# Fill each group of layers in its own process
# The processes are forked after the layout is read, so each one starts from
# its own copy of it. Each writes its box corners in the order placed, so that
# the GDS matches a serial run, and its log is printed whole when it ends.
processes = max(1, min(len(jobs), int(os.environ.get("FLOW_THREADS", "6"))))
scratch = tempfile.TemporaryDirectory(prefix="fill_")
pending = list(jobs)
running = {}
failed = []
print(f"{label}: {len(jobs)} layer groups in up to {processes} processes", flush=True)
while pending or running:
    while pending and len(running) < processes:
        name, numbers, job = pending.pop(0)
        log_path = f"{scratch.name}/{numbers[0]}.log"
        sys.stdout.flush()
        sys.stderr.flush()
        pid = os.fork()
        if pid == 0:
            status = 1
            try:
                sys.stdout = open(log_path, "w")
                job()
                for number in numbers:
                    with open(f"{scratch.name}/{number}.fill", "wb") as stream:
                        fill_boxes[number].tofile(stream)
                status = 0
            except BaseException:
                traceback.print_exc()
            finally:
                sys.stdout.flush()
                sys.stderr.flush()
                os._exit(status)
        running[pid] = (name, log_path, time.time())
    pid, status = os.wait()
    name, log_path, start = running.pop(pid)
    if os.path.exists(log_path):
        with open(log_path) as log:
            sys.stdout.write(log.read())
    if status != 0:
        failed.append(name)
    print(f"{label}: {name} {'FAILED' if status else 'done'} after {time.time() - start:.0f} s", flush=True)
if failed:
    sys.exit(f"{label}: fill failed for {', '.join(failed)}")

# Insert every layer's fill into the top cell in the order it was placed
for name, numbers, job in jobs:
    for number in numbers:
        values = array("q")
        with open(f"{scratch.name}/{number}.fill", "rb") as stream:
            values.frombytes(stream.read())
        boxes = pya.Region()
        boxes.insert([pya.Polygon(pya.Box(*values[index:index + 4])) for index in range(0, len(values), 4)])
        top.shapes(layer(number, 22)).insert(boxes)
scratch.cleanup()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
print(f"{label}: wrote {target}")
