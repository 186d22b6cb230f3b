#!/usr/bin/env python3
# Cut the resets of one register bit behind rx_ready in a copy of a netlist

import re
import sys
from collections import deque

if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["0"], ["1"], ["2"]):
    sys.exit("usage: cut_reset.py NETLIST OUT [COPY]")
source, target = sys.argv[1], sys.argv[2]
copies = sys.argv[3] if len(sys.argv) == 4 else "012"
register = rf"u_core\.u_rx_fifo\.u_write_pointer\.u_binary\.gen_copy\[[{copies}]\]\.gen_bit\[0\]\."
outputs = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
levels = 3

with open(source) as handle:
    text = handle.read()

# Read every instance and the pin that drives each net
instances = {}
drivers = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    if cell == "module":
        continue
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    instances[name.lstrip("\\")] = (cell, pins, match)
    for pin, net in pins.items():
        if pin in outputs:
            for bit in net.strip("{}").split(","):
                drivers[bit.strip()] = name.lstrip("\\")


def sequential(cell):
    return re.match(r"sg13g2_(s?df|dl[hl])|RM_", cell) is not None


def flops_behind(nets):
    """Flops that drive the given nets through logic."""
    found, pending, seen = [], deque(nets), set()
    while pending:
        net = pending.popleft()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        cell, pins, _ = instances[name]
        if sequential(cell):
            found.append(name)
            continue
        for pin, inputs in pins.items():
            if pin not in outputs:
                pending.extend(bit.strip() for bit in inputs.strip("{}").split(","))
    return found


# Collect the flops behind rx_ready's pad, a few flops deep
pads = [pins["c2p"] for cell, pins, _ in instances.values() if pins.get("pad") == "rx_ready" and "c2p" in pins]
if len(pads) != 1:
    sys.exit(f"cut_reset: found {len(pads)} output pads on rx_ready")
cone, level = set(), [pads[0]]
for _ in range(levels):
    flops = [name for name in flops_behind(level) if name not in cone]
    cone.update(flops)
    level = [instances[name][1]["D"] for name in flops if "D" in instances[name][1]]
print(f"cut_reset: {len(cone)} flops within {levels} flops of rx_ready")

# Tie high the resets of bit 0 of the receive FIFO's write pointer, in all
# three copies unless one is named. One copy alone is outvoted by the others.
chosen = sorted(name for name in cone if re.match(register, name))
if len(chosen) != len(copies):
    sys.exit(f"cut_reset: {len(chosen)} flops of the write pointer's bit 0, copies {copies}, behind rx_ready")
edits = []
for name in chosen:
    match = instances[name][2]
    pin = re.search(r"\.RESET_B\(([^()]*)\)", match.group(3))
    if pin is None:
        sys.exit(f"cut_reset: {name} has no RESET_B pin")
    edits.append((match.start(3) + pin.start(1), match.start(3) + pin.end(1)))
    print(f"cut_reset: {name}: RESET_B({pin.group(1).strip()}) becomes RESET_B(1'b1)")
for start, end in sorted(edits, reverse=True):
    text = text[:start] + "1'b1" + text[end:]

with open(target, "w") as handle:
    handle.write(text)
