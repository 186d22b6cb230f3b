# Scan chain order of a database

import sys

from openroad import Design, Tech

path, target = sys.argv[1], sys.argv[2]
label = "scan_shift"
domains = {index: "core" for index in range(6)}
domains.update({6: "link", 7: "spi"})
clock_ports = {"clk": "core", "rx_clk": "link", "spi_sclk": "spi"}
chain_end = "u_core.u_link_tx.gen_scan_out[{}].u_scan_mux.u_chain_end"

tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()


def plain(name):
    return name.replace("\\", "")


def master_of(iterm):
    return iterm.getInst().getMaster().getName()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def passes_through(master):
    return master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate")


def pad_net(port):
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        sys.exit(f"{label}: no port {port}")
    for iterm in term.getNet().getITerms():
        if master_of(iterm).startswith("sg13g2_IOPadIn"):
            return iterm.getInst().findITerm("p2c").getNet()
    sys.exit(f"{label}: no input pad on {port}")


clock_nets = {}


def clock_of(flop):
    """The clock pin behind a flop, whether it takes the falling edge, and where the trace stopped."""
    net = flop.findITerm("CLK").getNet()
    if net is None:
        return None, False, f"{plain(flop.getName())}/CLK, which has no net"
    if net.getName() not in clock_nets:
        clock_nets[net.getName()] = trace_clock(net)
    return clock_nets[net.getName()]


def trace_clock(net):
    inversions = 0
    for _ in range(1000):
        iterm = driver_of(net)
        if iterm is None:
            return None, inversions % 2 == 1, f"net {plain(net.getName())}, which has no driver"
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master == "sg13g2_IOPadIn":
            ports = [port.getName() for port in inst.findITerm("pad").getNet().getBTerms()]
            port = ports[0] if ports else "no port"
            return clock_ports.get(port), inversions % 2 == 1, f"pad {port}"
        if master.startswith("sg13g2_inv"):
            inversions += 1
            pin = "A"
        elif passes_through(master):
            pin = "A"
        elif master == "sg13g2_slgcp_1":
            pin = "CLK"
        else:
            return None, inversions % 2 == 1, f"{plain(inst.getName())} ({master})"
        net = inst.findITerm(pin).getNet()
        if net is None:
            return None, inversions % 2 == 1, f"{plain(inst.getName())}/{pin} ({master}), which has no net"
    return None, inversions % 2 == 1, "a loop"


def next_stop(net):
    """Scan inputs and chain-end buffers that a net reaches through buffers and delay cells."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD" or plain(inst.getName()).endswith(".u_chain_end"):
                found.append(iterm)
            elif passes_through(inst.getMaster().getName()):
                pending.append(inst.findITerm("X").getNet())
    return found


# Follow each chain from its scan-in pad to the buffer ahead of its scan-out
problems = 0
with open(target, "w") as handle:
    for index, domain in domains.items():
        net = pad_net(f"rx_data[{index}]")
        chain = []
        visited = set()
        end = None
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                print(f"{label}: chain {index}: after {len(chain)} flops the scan path reaches {len(stops)} scan inputs")
                break
            inst = stops[0].getInst()
            if plain(inst.getName()).endswith(".u_chain_end"):
                end = plain(inst.getName())
                break
            if inst.getName() in visited:
                print(f"{label}: chain {index}: loops back to {plain(inst.getName())}")
                break
            visited.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        if end != chain_end.format(index):
            print(f"{label}: chain {index}: does not reach scan-out buffer {chain_end.format(index)}")
            problems += 1
            continue

        # Note each flop's clock and edge
        clocks = [clock_of(inst) for inst in chain]
        foreign = [(position, inst, stop) for position, (inst, (clock, _, stop)) in enumerate(zip(chain, clocks))
                   if clock != domain]
        falling = [edge for _, edge, _ in clocks]
        handle.write(f"chain {index} {domain} {len(chain)}\n")
        for position, (inst, edge) in enumerate(zip(chain, falling)):
            handle.write(f"flop {index} {position} {'fall' if edge else 'rise'} {plain(inst.getName())}\n")
        print(f"{label}: chain {index}: {len(chain)} {domain} flops in the database, {sum(falling)} on falling edges")
        if foreign:
            _, inst, stop = foreign[0]
            print(f"{label}: chain {index}: {len(foreign)} flops not clocked from the {domain} pin, at positions "
                  f"{','.join(str(item[0]) for item in foreign)} from scan-in, such as {plain(inst.getName())}, "
                  f"whose clock traces back to {stop}")

if problems:
    print(f"{label}: {problems} chains cannot be followed in the database")
    sys.exit(1)
