# Colfax-L2C antenna ratios, strict diode rule

import argparse
import os
import re
import subprocess
import sys
import time

import pya

from drawn_cases import draw_boxes

label = "antenna strict"
stand_ratio = 220.0

parser = argparse.ArgumentParser(description="Run the kit's antenna deck with a diode counted only from the metal "
                                             "that joins it to the gate")
parser.add_argument("gds", help="layout, or a list of boxes (.txt) to draw one")
parser.add_argument("--out", required=True, help="run folder")
parser.add_argument("--topcell", default="colfax_l2c")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--deck", choices=("strict", "kit"), default="strict",
                    help="kit: the kit's deck as it is, to compare with")
parser.add_argument("--expect", choices=("pass", "fail"), default="pass",
                    help="fail: succeed only if the run is sound and a marker is a fault")
args = parser.parse_args()

if "PDK_ROOT" not in os.environ:
    sys.exit(f"{label}: PDK_ROOT is not set")
kit_decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
kit_deck = os.path.join(kit_decks, "antenna.drc")
for path in (args.gds, kit_deck):
    if not os.path.isfile(path):
        sys.exit(f"{label}: missing {path}")
os.makedirs(args.out, exist_ok=True)

# Draw the layout from boxes (layer/datatype x0 y0 x1 y1, in um)
gds = args.gds
if gds.endswith(".txt"):
    layout = pya.Layout()
    draw_boxes(args.gds, layout, args.topcell, label)
    gds = os.path.join(args.out, "drawn.gds")
    layout.write(gds)
    print(f"{label}: drew {args.gds} into {gds}")

# Build the strict deck from the kit's
# Every layer's ratio becomes zero once a diode is on the net at that layer,
# and the diode flag is cleared, so that the no-diode limit (Ant.b, 200)
# applies to the metal below the join. Each edit must hit exactly once: a
# kit deck that has moved on fails here rather than running unchanged.
deck = kit_deck
if args.deck == "strict":
    with open(kit_deck) as deck_file:
        text = deck_file.read()
    edits = [(r"area\(d\) > 0\.16 \? 1 : 0", "0"),
             (r"\{ var =>", '{ "d" => diode, var =>'),
             (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
             (r"(?m)^ *script_dir = .*", lambda match: f"script_dir = '{kit_decks}'")]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"{label}: edit '{pattern}' matched {count} times in {kit_deck}, not once")
    deck = os.path.join(args.out, "strict.drc")
    with open(deck, "w") as deck_file:
        deck_file.write(text)
    print(f"{label}: wrote {deck} from {kit_deck}")

# Run the deck, showing each layer as it is reached
# Paths are made absolute because klayout takes a relative report path from
# the layout's folder. An error while the report is written still gives exit
# 0, so the output is searched for errors too.
report = os.path.join(args.out, f"{args.deck}.lyrdb")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={args.topcell}",
           "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}",
           "-rd", f"log={os.path.abspath(report)}.log"]
print(f"{label}: running the {args.deck} deck on {gds}, {args.threads} threads")
start = time.time()
tail = []
errors = 0
with open(f"{report}.out", "w") as output:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        output.write(line)
        tail = (tail + [line])[-40:]
        errors += line.startswith("ERROR")
        step = re.search(r"(Evaluating \w+_drw ratio|Executing rule Ant\.\w)", line)
        if step:
            print(f"{label}: {step.group(1)} at {time.time() - start:.0f} s", flush=True)
    process.wait()
if process.returncode != 0 or errors:
    print("".join(tail), end="")
    sys.exit(f"{label}: klayout failed (exit {process.returncode}, {errors} errors), output in {report}.out")
print(f"{label}: deck done in {time.time() - start:.0f} s")

# Read the report
# Each marker carries the net's ratios as properties. A marker in a cell below
# the top stands for every placement of that cell and is shown at the first.
if not os.path.isfile(report):
    sys.exit(f"{label}: no report {report}")
database = pya.ReportDatabase("")
try:
    database.load(report)
except RuntimeError as error:
    sys.exit(f"{label}: cannot read {report}: {error}")
categories = {category.name().strip("'"): category for category in database.each_category()}
missing = [rule for rule in ("Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.g")
           if rule not in categories]
if missing:
    sys.exit(f"{label}: {report} has no {', '.join(missing)}, so the deck did not run through")

# Name the cumulative ratio of each rule
ratio_names = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
               "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
               "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}

# Judge each marker
# Only the metal ratio without a diode (Ant.b, limit 200) may stand, up to
# 220. Any other marker, or one whose ratio is not in the report, is a fault.
cells = {cell.rdb_id(): cell for cell in database.each_cell()}
markers = faults = 0
for name, category in categories.items():
    layer = {"Ant.a": "GatPoly", "Ant.c": "Cont"}.get(name, name.split("_", 1)[1] if "_" in name else "Activ")
    for item in database.each_item_per_category(category.rdb_id()):
        shape, ratio = None, None
        for value in item.each_value():
            if value.tag_id and database.tag_name(value.tag_id) == ratio_names.get(layer) and value.is_float():
                ratio = value.float()
            elif value.is_polygon() or value.is_box() or value.is_edge_pair() or value.is_edge():
                shape = (value.polygon() if value.is_polygon() else value.box() if value.is_box()
                         else value.edge_pair() if value.is_edge_pair() else value.edge()).bbox()
        place = "no shape"
        if shape is not None:
            cell = cells[item.cell_id()]
            inside = "" if cell.name() == args.topcell else f" in {cell.name()}"
            center = shape.center()
            references = list(cell.each_reference())
            while references and cell.name() != args.topcell:
                center = references[0].trans * center
                cell = cells[references[0].parent_cell_id]
                references = list(cell.each_reference())
            place = f"({center.x:.3f}, {center.y:.3f}){inside}"
        stands = name.startswith("Ant.b_") and ratio is not None and ratio <= stand_ratio
        markers += 1
        faults += not stands
        ratio_text = f"ratio {ratio:.2f}" if ratio is not None else "ratio not reported"
        print(f"{label}: {name:<16} {layer:<9} {place}  {ratio_text}  {'stands' if stands else 'FAULT'}")

# Give the verdict
print(f"{label}: {markers} markers, {faults} faults, {markers - faults} at or below {stand_ratio:.0f} "
      f"({args.deck} deck, report {report})")
verdict = "FAIL" if faults else "PASS"
print(f"{label}: {verdict}")
if args.expect == "fail":
    if not faults:
        sys.exit(f"{label}: expected a fault, found none")
    print(f"{label}: failed as expected")
elif faults:
    sys.exit(1)
