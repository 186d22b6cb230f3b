# Colfax-L2C layout rule checks on clips

import argparse
import os
import re
import subprocess
import sys
import time

import pya

from drawn_cases import draw_boxes

label = "drc clip"
kit_drc = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")

# Rule families and where the kit checks them
# The main deck runs one table at a time. Filler end caps and metal slits
# are checked by the maximal deck alone, which has no table switch and so
# runs whole on the clip.
main_tables = {"TV2": "topvia2", "TM1": "topmetal1", "TM2": "topmetal2", "NW": "nwell", "Pad": "pad",
               "AFil": "activfiller", "GFil": "gatpolyfiller", "Act": "activ", "Gat": "gatpoly", "M1": "metal1"}
main_tables.update({f"M{number}": "metaln" for number in range(2, 6)})
main_tables.update({f"M{number}Fil": "metalnfiller" for number in range(1, 6)})
maximal_rules = ("GFil.j", "Slt.c", "AFil.a", "AFil.b", "GFil.a", "GFil.b", "GFil.c", "pSD.b") \
    + tuple(f"M{number}Fil.{rule}" for number in range(1, 6) for rule in ("a1", "b", "d"))

parser = argparse.ArgumentParser(description="Cut windows out of a layout and run the kit's rules on them")
parser.add_argument("gds")
parser.add_argument("--out", required=True, help="run folder")
parser.add_argument("--rules", default="", help="comma-separated rule names, such as TV2.a,Slt.c.TM1")
parser.add_argument("--window", nargs=4, type=float, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"),
                    help="window in um, repeatable")
parser.add_argument("--joints-log", help="pdn stage log, whose pad joints each give a window")
parser.add_argument("--margin", type=float, default=10.0, help="um added around each window")
parser.add_argument("--topcell", default="colfax_l2c")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--cells", action="store_true",
                    help="write the clip with its cells kept, as input for a later stage, and check nothing")
parser.add_argument("--expect", choices=("clean", "markers"), default="clean",
                    help="clean: fail on any marker; markers: fail unless every rule has one")
args = parser.parse_args()

rules = [rule for rule in args.rules.split(",") if rule]
windows = [tuple(window) for window in args.window]
if args.joints_log:
    joint = re.compile(r"pad joints: .* joined on \S+ at \(([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)\)")
    with open(args.joints_log) as log:
        windows += [tuple(float(value) for value in match.groups()) for match in map(joint.search, log) if match]
os.makedirs(args.out, exist_ok=True)

# Read the layout, or draw it from a list of boxes (layer/datatype x0 y0 x1 y1, in um)
start = time.time()
layout = pya.Layout()
if args.gds.endswith(".txt"):
    drawn = draw_boxes(args.gds, layout, args.topcell, label)
    if not windows:
        extent = drawn.dbbox()
        windows.append((extent.left, extent.bottom, extent.right, extent.top))
else:
    layout.read(args.gds)
if not windows:
    sys.exit(f"{label}: no windows given")
top = layout.cell(args.topcell)
if top is None:
    sys.exit(f"{label}: no cell {args.topcell} in {args.gds}")
dbu = layout.dbu
boxes = [pya.DBox(x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin).to_itype(dbu)
         for x0, y0, x1, y1 in windows]
print(f"{label}: read {args.gds} in {time.time() - start:.0f} s, {len(boxes)} windows")

# Cut the windows out with their cells, for a stage to run on
if args.cells:
    clip_top = layout.cell(layout.multi_clip(top.cell_index(), boxes)[0]) if len(boxes) == 1 else None
    if clip_top is None:
        sys.exit(f"{label}: a clip with cells takes exactly one window")
    top.prune_cell()
    clip_top.name = args.topcell
    clip_gds = os.path.join(args.out, "clip.gds")
    layout.write(clip_gds)
    print(f"{label}: wrote {clip_gds} with its cells")
    sys.exit(0)
if not rules:
    sys.exit(f"{label}: no rules given")

# Copy every shape that touches a window, flat and uncut
# Shapes are taken whole so that no cut edge makes a narrow or small shape.
clip = pya.Layout()
clip.dbu = dbu
clip_top = clip.create_cell(args.topcell)
shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    region = pya.Region()
    for box in boxes:
        region.insert(top.begin_shapes_rec_touching(index, box))
    if region.is_empty():
        continue
    region.merge()
    clip_top.shapes(clip.layer(info)).insert(region)
    shapes += region.count()
clip_gds = os.path.join(args.out, "clip.gds")
clip.write(clip_gds)
print(f"{label}: wrote {clip_gds} with {shapes} shapes")


def run_deck(deck, report, extra):
    """Run one of the kit's decks on the clip and return its report."""
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={clip_gds}", "-rd", f"report={report}",
               "-rd", f"topcell={args.topcell}", "-rd", "run_mode=flat", "-rd", f"threads={args.threads}",
               "-rd", f"log={report}.log"] + extra
    print(f"{label}: running {os.path.basename(deck)} {' '.join(extra[1::2])}")
    begin = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(f"{report}.out", "w") as output:
        output.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(report):
        print(result.stdout[-3000:])
        sys.exit(f"{label}: {os.path.basename(deck)} failed (exit {result.returncode})")
    print(f"{label}: done in {time.time() - begin:.0f} s")
    return report


# Run each table of the main deck once, and the maximal deck if any of its rules is asked for
reports = []
tables = sorted({main_tables[rule.split(".")[0]] for rule in rules
                 if not rule.startswith(maximal_rules) and rule.split(".")[0] in main_tables})
unknown = [rule for rule in rules if not rule.startswith(maximal_rules) and rule.split(".")[0] not in main_tables]
if unknown:
    sys.exit(f"{label}: no deck known for {', '.join(unknown)}")
if tables:
    reports.append(run_deck(os.path.join(kit_drc, "ihp-sg13g2.drc"), os.path.join(args.out, "main.lyrdb"),
                            ["-rd", f"tables={' '.join(tables)}", "-rd", "no_feol=true", "-rd", "no_beol=true",
                             "-rd", "no_offgrid=true", "-rd", "no_angle=true", "-rd", "no_pin=true",
                             "-rd", "no_forbidden=true"]))
if any(rule.startswith(maximal_rules) for rule in rules):
    reports.append(run_deck(os.path.join(kit_drc, "rule_decks", "sg13g2_maximal.drc"),
                            os.path.join(args.out, "maximal.lyrdb"), []))

# Count the markers of each rule inside the windows
counts = {}
for report in reports:
    database = pya.ReportDatabase("")
    database.load(report)
    for category in database.each_category():
        name = category.name().strip("'")
        if name not in rules:
            continue
        found = 0
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                shape = value.box() if value.is_box() else value.polygon() if value.is_polygon() else \
                    value.edge_pair() if value.is_edge_pair() else value.edge() if value.is_edge() else None
                if shape is not None and any(shape.bbox().to_itype(dbu).touches(box) for box in boxes):
                    found += 1
                    break
        counts[name] = counts.get(name, 0) + found

# Report, and fail on a rule that did not run
failed = False
print(f"{label}: {'rule':<12} markers")
for rule in rules:
    if rule not in counts:
        print(f"{label}: {rule:<12} not run")
        failed = True
        continue
    print(f"{label}: {rule:<12} {counts[rule]}")
    if (args.expect == "clean") == (counts[rule] > 0):
        failed = True
if failed:
    sys.exit(f"{label}: FAILED, expected {'no markers' if args.expect == 'clean' else 'markers of every rule'}")
print(f"{label}: passed, {'no markers' if args.expect == 'clean' else 'markers of every rule'} as expected")
