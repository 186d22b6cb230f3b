# Colfax-L2C open nets in an extracted SPEF
#
# A net whose resistor network leaves some of its pins apart has an open in
# its routing. Run column-east's timing ECO left seven wide-rule clock trunks
# so, which only sign-off's parasitics check showed.

import argparse
import collections
import sys

label = "check_opens"
parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--show", type=int, default=20, help="nets to name")
arguments = parser.parse_args()


def find(parents, node):
    parents.setdefault(node, node)
    while parents[node] != node:
        parents[node] = parents[parents[node]]
        node = parents[node]
    return node


names = {}
section = None
net = None
pins = []
links = []
nets = 0
opens = []
try:
    handle = open(arguments.spef)
except OSError as error:
    sys.exit(f"{label}: cannot read {arguments.spef}: {error}")
with handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "*NAME_MAP":
            section = "map"
            continue
        if section == "map" and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
            names[words[0]] = words[1]
            continue
        if words[0] == "*D_NET":
            net = names.get(words[1], words[1])
            pins, links, section = [], [], None
            continue
        if net is None:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*END":
            parents = {}
            for first, second in links:
                parents[find(parents, first)] = find(parents, second)
            groups = collections.Counter(find(parents, pin) for pin in pins)
            nets += 1
            if len(groups) > 1:
                opens.append((net, len(pins), len(groups)))
            net = None
        elif section == "*CONN" and words[0] in ("*I", "*P"):
            pins.append(words[1])
        elif section == "*RES":
            if len(words) < 4:
                sys.exit(f"{label}: unparsed resistor at line {number}: {line.strip()}")
            links.append((words[1], words[2]))

if net is not None:
    sys.exit(f"{label}: {arguments.spef} ends inside net {net}")
if not nets:
    sys.exit(f"{label}: no nets in {arguments.spef}")
print(f"{label}: {nets} nets read from {arguments.spef}")
for name, count, groups in opens[:arguments.show]:
    print(f"{label}: {name} has its {count} pins in {groups} separate parts")
if opens:
    print(f"{label}: FAIL, {len(opens)} nets open")
    sys.exit(1)
print(f"{label}: pass, every net joins all its pins")
