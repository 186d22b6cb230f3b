# Colfax-L2C workload activity as SAIF

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+|\S")
SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$.\[\]]*")


def tokens_of(path):
    with open(path) as handle:
        for line in handle:
            yield from TOKEN.findall(line)


def parse_netlist(path):
    """Return the top module's one-bit nets, its ports and every cell pin's net."""
    tokens = list(tokens_of(path))
    nets = []
    ports = []
    pins = []
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {position}")
        return token

    def bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # Skip the header up to the end of the port list
    take("module")
    take()
    while take() != ";":
        pass

    while position < len(tokens):
        keyword = take()
        if keyword == "endmodule":
            break

        # Declarations, one name each
        if keyword in ("input", "output", "inout", "wire"):
            range_bits = None
            if tokens[position] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                range_bits = (msb, lsb)
            name = take()
            take(";")
            declared = bits(name, *range_bits) if range_bits else [name]
            if keyword != "wire":
                ports.extend(declared)
            nets.extend(declared)
            continue

        # Aliases between nets carry no cell pin
        if keyword == "assign":
            while take() != ";":
                pass
            continue

        # A cell: type, name, then .PIN(net) or .PIN({net, ...})
        instance = take()
        take("(")
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise ValueError(f"unexpected {token!r} in {instance}")
            pin = take()
            take("(")
            if tokens[position] == "{":
                take("{")
                group = []
                while True:
                    token = take()
                    if token == "}":
                        break
                    if token != ",":
                        group.append(token)
                for index, net in enumerate(group):
                    pins.append((instance, f"{pin}[{len(group) - 1 - index}]", net))
            elif tokens[position] != ")":
                pins.append((instance, pin, take()))
            take(")")
        take(";")
    return list(dict.fromkeys(nets)), ports, pins


def plain(name):
    return name[1:] if name.startswith("\\") else name


def saif_name(name):
    name = plain(name)
    if not SAIF_NAME.fullmatch(name):
        return None
    return name.replace("[", "\\[").replace("]", "\\]")


def write_monitor(netlist, bind_path, nets_path):
    nets, ports, pins = parse_netlist(netlist)
    padding = -len(nets) % 32
    with open(nets_path, "w") as handle:
        for index, net in enumerate(nets):
            handle.write(f"{index} {net}\n")

    # Bind the counter into the bench, with net i at bit i
    references = [f"dut.{net} " if net.startswith("\\") else f"dut.{net}" for net in nets]
    references = ["1'b0"] * padding + references[::-1]
    with open(bind_path, "w") as handle:
        handle.write(f"// Written by flow/drop_saif.py from {netlist}\n\n")
        handle.write(f"bind colfax_l2c_tb drop_window #(.NETS({len(nets) + padding})) u_drop_window (\n")
        handle.write("  .open(window_open),\n  .nets({\n    ")
        handle.write(",\n    ".join(references))
        handle.write("\n  })\n);\n")
    print(f"drop_saif: {len(nets)} nets, {len(ports)} ports and {len(pins)} cell pins in {netlist}")


def write_saif(netlist, nets_path, counts_path, saif_path, scope):
    nets, ports, pins = parse_netlist(netlist)
    with open(nets_path) as handle:
        listed = [line.split(maxsplit=1)[1].rstrip("\n") for line in handle]
    if listed != nets:
        sys.exit("drop_saif: the net list does not belong to this netlist")

    # Read the counts of every net over the window
    counts = {}
    with open(counts_path) as handle:
        header = handle.readline().split()
        if len(header) != 3 or header[0] != "window":
            sys.exit(f"drop_saif: no window line in {counts_path}")
        open_ps, close_ps = int(header[1]), int(header[2])
        for line in handle:
            index, toggles, high_ps = (int(value) for value in line.split())
            if index < len(nets):
                counts[nets[index]] = (toggles, high_ps)
    duration = close_ps - open_ps
    if duration <= 0 or len(counts) != len(nets):
        sys.exit(f"drop_saif: {len(counts)} of {len(nets)} nets counted over {duration} ps")

    def entry(name, net):
        toggles, high_ps = counts[net]
        return f"({name} (T0 {duration - high_ps}) (T1 {high_ps}) (TX 0) (TC {toggles}))"

    # Give every cell pin the activity of its net, grouped by cell
    by_instance = {}
    skipped = 0
    for instance, pin, net in pins:
        if net not in counts:
            skipped += 1
            continue
        by_instance.setdefault(instance, []).append((pin, net))
    unnamed = 0
    with open(saif_path, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        handle.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        scopes = scope.split("/")
        for level, name in enumerate(scopes):
            handle.write("  " * level + f"(INSTANCE {name}\n")
        indent = "  " * len(scopes)
        handle.write(f"{indent}(NET\n")
        for port in ports:
            name = saif_name(port)
            if name is None:
                unnamed += 1
                continue
            handle.write(f"{indent}  {entry(name, port)}\n")
        handle.write(f"{indent})\n")
        for instance, connections in by_instance.items():
            name = saif_name(instance)
            if name is None:
                unnamed += 1
                continue
            handle.write(f"{indent}(INSTANCE {name}\n{indent}  (NET\n")
            for pin, net in connections:
                handle.write(f"{indent}    {entry(saif_name(pin), net)}\n")
            handle.write(f"{indent}  )\n{indent})\n")
        for level in reversed(range(len(scopes))):
            handle.write("  " * level + ")\n")
        handle.write(")\n")
    active = sum(1 for toggles, high_ps in counts.values() if toggles)
    print(f"drop_saif: {duration / 1000:.1f} ns window, {active} of {len(nets)} nets toggle, "
          f"{len(by_instance)} cells and {len(ports)} ports written")
    if skipped or unnamed:
        sys.exit(f"drop_saif: {skipped} pins on uncounted nets and {unnamed} names that SAIF cannot carry")


def parse_names(text):
    names = set()
    for match in re.finditer(r"^\s*(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;", text, re.MULTILINE):
        msb, lsb, name = match.groups()
        name = name[1:] if name.startswith("\\") else name
        if msb is None:
            names.add(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            names.update(f"{name}[{index}]" for index in range(low, high + 1))
    return names


def join_pins(netlist, out, joins):
    """Connect open cell pins to nets in a copy of the netlist."""
    with open(netlist) as handle:
        text = handle.read()
    for join in joins:
        match = re.fullmatch(r"(.+)/([A-Za-z_][A-Za-z0-9_]*)=(\S+)", join)
        if not match:
            sys.exit(f"drop_saif: cannot read join {join!r}, expected INSTANCE/PIN=NET")
        instance, pin, net = match.groups()
        name = re.escape(instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else f"\\{instance} ")
        header = re.compile(rf"^(\s*\S+\s+{name}\s*\()", re.MULTILINE)
        found = header.findall(text)
        if len(found) != 1:
            sys.exit(f"drop_saif: found {instance} {len(found)} times in {netlist}")
        if re.search(rf"^\s*\S+\s+{name}\s*\([^;]*\.{pin}\(", text, re.MULTILINE):
            sys.exit(f"drop_saif: {instance}/{pin} is already connected")
        reference = net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) else f"\\{net} "
        if net not in parse_names(text):
            sys.exit(f"drop_saif: no net {net} in {netlist}")
        text = header.sub(lambda found: f"{found.group(1)}.{pin}({reference}),\n    ", text)
        print(f"drop_saif: {instance}/{pin} joined to {net}")
    with open(out, "w") as handle:
        handle.write(text)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "monitor":
        write_monitor(*sys.argv[2:])
    elif len(sys.argv) >= 5 and sys.argv[1] == "join":
        join_pins(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 7 and sys.argv[1] == "saif":
        write_saif(*sys.argv[2:])
    else:
        sys.exit("usage: drop_saif.py monitor NETLIST BIND.sv NETS.txt\n"
                 "       drop_saif.py join NETLIST OUT.v INSTANCE/PIN=NET ...\n"
                 "       drop_saif.py saif NETLIST NETS.txt COUNTS.txt OUT.saif SCOPE")


if __name__ == "__main__":
    main()
