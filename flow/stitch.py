# Colfax-L2C scan chains

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as flow_settings

out = os.environ["FLOW_OUT"]
source = sys.argv[1] if len(sys.argv) > 1 else f"{out}/4_1_ports.odb"
target = sys.argv[2] if len(sys.argv) > 2 else f"{out}/4_2_stitch.odb"
core_chains = 6
link_chain = 6
spi_chain = 7
label = "stitch"

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
row_height = flow_settings.load()["row_height"]


def plain(name):
    return name.replace("\\", "")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pad_net(port, pin):
    """The net on the core side of a port's pad cell."""
    for iterm in block.findBTerm(port).getNet().getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_IOPad"):
            return inst.findITerm(pin).getNet()
    raise SystemExit(f"{label}: no pad cell on port {port}")


# Trace a clock pin back to its pad through buffers, inverters and clock gates
clock_ports = {"clk": "core", "rx_clk": "link", "spi_sclk": "spi"}


def clock_source(net):
    inversions = 0
    while True:
        iterm = driver_of(net)
        if iterm is None:
            return None, inversions
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_inv"):
            inversions += 1
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_buf"):
            net = inst.findITerm("A").getNet()
        elif master == "sg13g2_slgcp_1":
            net = inst.findITerm("CLK").getNet()
        elif master == "sg13g2_IOPadIn":
            ports = [port.getName() for port in inst.findITerm("pad").getNet().getBTerms()]
            return (clock_ports.get(ports[0]) if ports else None), inversions
        else:
            return None, inversions


# Sort every scan flop into its clock domain
domains = {"core": [], "link": [], "spi": []}
falling = set()
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    domain, inversions = clock_source(inst.findITerm("CLK").getNet())
    if domain is None:
        raise SystemExit(f"{label}: the clock of {plain(inst.getName())} comes from no clock pad")
    domains[domain].append(inst)
    if inversions % 2:
        falling.add(inst.getName())
print(f"{label}: {len(domains['core'])} core, {len(domains['link'])} link and {len(domains['spi'])} SPI flops, "
      f"{len(falling)} on falling edges")

# Pair each synchronizer's first stage with the stage that it feeds
# The pair is stitched as one unit, first stage ahead, so that a first stage
# feeds only its own next stage, and no chain starts or ends on one.
second_of = {}
for flops in domains.values():
    for inst in flops:
        if ".first_stage" not in plain(inst.getName()):
            continue
        loads = [iterm for iterm in inst.findITerm("Q").getNet().getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or loads[0].getMTerm().getName() != "D":
            raise SystemExit(f"{label}: first stage {plain(inst.getName())} does not feed exactly one flop")
        second_of[inst.getName()] = loads[0].getInst()
seconds = {inst.getName() for inst in second_of.values()}
print(f"{label}: {len(second_of)} synchronizer first stages kept ahead of their second stages")


def units_of(flops):
    """Stitching units: single flops, and first stages with their second stages."""
    units = []
    for inst in flops:
        if inst.getName() in seconds:
            continue
        x, y = inst.getLocation()
        members = [inst] + ([second_of[inst.getName()]] if inst.getName() in second_of else [])
        units.append((x, y, members))
    return units


def wire_length(units):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(units, units[1:]))


def serpentine(units):
    """Order units along horizontal strips, west to east and back, at the strip height that gives the shortest chain."""
    best = None
    for rows in (1, 2, 3, 4, 6, 8, 12, 16, 24):
        strip = int(round(rows * row_height * dbu))
        bottom = min(unit[1] for unit in units)
        ordered = sorted(units, key=lambda unit: ((unit[1] - bottom) // strip,
                                                  unit[0] if ((unit[1] - bottom) // strip) % 2 == 0 else -unit[0]))
        length = wire_length(ordered)
        if best is None or length < best[0]:
            best = (length, ordered)
    return best[1]


def pad_middle(port):
    pad = next(iterm.getInst() for iterm in block.findBTerm(port).getNet().getITerms()
               if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"))
    box = pad.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def nearest_single(units, port):
    """The single flop nearest a scan-in pad, so that the scan-in path is short and never enters a synchronizer."""
    x, y = pad_middle(port)
    singles = [unit for unit in units if len(unit[2]) == 1]
    if not singles:
        raise SystemExit(f"{label}: no single flop for the chain on {port}")
    return min(singles, key=lambda unit: abs(unit[0] - x) + abs(unit[1] - y))


# Start each chain at the flop nearest its scan-in pad
# The scan-in pads all stand on the west side, so the first flops are taken
# from the whole domain before the rest is cut into bands.
core_units = units_of(domains["core"])
starts = {}
for index in range(core_chains):
    starts[index] = nearest_single(core_units, f"rx_data[{index}]")
    core_units = [unit for unit in core_units if unit is not starts[index]]

# Cut the other core flops into bands of equal count from south to north, one chain each
core_units.sort(key=lambda unit: (unit[1], unit[0]))
chains = {}
for index in range(core_chains):
    band = core_units[index * len(core_units) // core_chains:(index + 1) * len(core_units) // core_chains]
    chains[index] = [starts[index]] + serpentine(band)

# Put the link domain's falling-edge flops ahead of its rising-edge ones
link_units = units_of(domains["link"])
falling_units = [unit for unit in link_units if unit[2][0].getName() in falling]
rising_units = [unit for unit in link_units if unit[2][0].getName() not in falling]
link_start = nearest_single(falling_units, f"rx_data[{link_chain}]")
chains[link_chain] = [link_start] + serpentine([unit for unit in falling_units if unit is not link_start]) \
    + serpentine(rising_units)
spi_units = units_of(domains["spi"])
spi_start = nearest_single(spi_units, f"rx_data[{spi_chain}]")
chains[spi_chain] = [spi_start] + serpentine([unit for unit in spi_units if unit is not spi_start])
spi_falling = [unit for unit in chains[spi_chain] if unit[2][0].getName() in falling]
if spi_falling:
    raise SystemExit(f"{label}: {len(spi_falling)} SPI flops run on the falling edge, and the chain order has no place for them")

# Hang every flop's scan enable on the pad's net
scan_enable = pad_net("scan_en", "p2c")
for flops in domains.values():
    for inst in flops:
        inst.findITerm("SCE").connect(scan_enable)

# Stitch each chain from its scan-in pad to the buffer in its scan-out multiplexer
removed_ties = 0
for index in sorted(chains):
    flops = [inst for unit in chains[index] for inst in unit[2]]
    previous = pad_net(f"rx_data[{index}]", "p2c")
    for inst in flops:
        inst.findITerm("SCD").connect(previous)
        previous = inst.findITerm("Q").getNet()
    name = f"u_core.u_link_tx.gen_scan_out\\[{index}\\].u_scan_mux.u_chain_end"
    chain_end = block.findInst(name)
    if chain_end is None:
        raise SystemExit(f"{label}: no scan-out buffer {plain(name)}")

    # Drop the tie cell that held the buffer's input low
    held = chain_end.findITerm("A").getNet()
    chain_end.findITerm("A").connect(previous)
    if held is not None:
        tie = driver_of(held)
        if tie is not None and tie.getInst().getMaster().getName() == "sg13g2_tielo" and \
                not [iterm for iterm in held.getITerms() if iterm.isInputSignal()]:
            odb.dbInst_destroy(tie.getInst())
            odb.dbNet_destroy(held)
            removed_ties += 1
    length = wire_length(chains[index]) / dbu / 1000
    print(f"{label}: chain {index}: {len(flops)} flops from rx_data[{index}] to tx_data[{index}], "
          f"last {plain(flops[-1].getName())}, {length:.1f} mm between flops")
print(f"{label}: {removed_ties} tie cells removed from the scan-out buffers")

design.writeDb(target)
print(f"{label}: wrote {target}")
