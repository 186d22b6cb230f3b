#!/usr/bin/env python3
# Break one scan chain in a copy of a netlist

import re
import sys

if len(sys.argv) != 5 or sys.argv[4] not in ("tie", "skip"):
    sys.exit("usage: break_chain.py NETLIST CHAINS OUT tie|skip")
source, chains, target, mode = sys.argv[1:]

with open(source) as handle:
    text = handle.read()

# Read the chain order written by tests/scan/chains.py
order = {}
with open(chains) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "flop":
            order.setdefault(int(fields[1]), []).append(fields[4])


def instance(name):
    """Span of an instance's connection list in the netlist."""
    match = re.search(r"\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"break_chain: no instance {name} in {source}")
    return match


def scan_input(name):
    match = instance(name)
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
    if pin is None:
        sys.exit(f"break_chain: {name} has no SCD connection")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1)


# Tie the scan input of core chain 2's middle flop low, or feed the link
# chain's middle flop's successor from its own scan input, so that the link
# chain is one flop shorter than the database says
chain = 2 if mode == "tie" else 6
flops = order.get(chain, [])
if len(flops) < 3:
    sys.exit(f"break_chain: chain {chain} has {len(flops)} flops in {chains}")
middle = len(flops) // 2
if mode == "tie":
    name, value = flops[middle], "1'b0"
else:
    start, end = scan_input(flops[middle])
    name, value = flops[middle + 1], text[start:end]
start, end = scan_input(name)
print(f"break_chain: chain {chain}, {name}: SCD({text[start:end].strip()}) becomes SCD({value.strip()})")
text = text[:start] + value + text[end:]

with open(target, "w") as handle:
    handle.write(text)
