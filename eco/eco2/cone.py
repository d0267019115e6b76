"""Writes the fan-in cone of a register from the ECO's synthesized netlist as Tcl lists.

Usage: python3 eco/eco2/cone.py NETLIST OUTPUT.tcl REGISTER BITS

The cone runs back from the D pins of REGISTER[*] to flip-flop outputs and ports.
eco/eco2/eco.tcl copies it into the routed database, where the registers keep the netlist's
names.
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.add(name.strip())
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        cells[name] = (master, {pin: net.strip() for pin, net in connections.items()})
    return cells, ports


def db_name(name):
    """The database's name for a netlist instance (escaped brackets, no backslash prefix)."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    netlist, output, register, bits = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    cells, ports = read_netlist(netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)

    ends = sorted(name for name in cells if name.startswith("\\" + register + "["))
    if len(ends) != bits:
        sys.exit(f"cone.py: {len(ends)} {register} flip-flops in {netlist}, not {bits}")

    # CONE
    cone = {}
    boundary = {}
    aliases = {}
    pending = [cells[name][1]["D"] for name in ends]
    while pending:
        net = pending.pop()
        if net in boundary or (net in drivers and drivers[net][0] in cone):
            continue
        if net not in drivers:
            if net.startswith("\\"):
                net_port = net[1:]
            else:
                net_port = net
            if re.sub(r"\[\d+\]$", "", net_port) not in ports and net_port not in ports:
                sys.exit(f"cone.py: net {net} has no driver and is no port")
            boundary[net] = ("port", net_port, "")
            continue
        name, pin = drivers[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("register", db_name(name), pin)
            continue
        if master.startswith("BUF"):
            # Buffers carry synthesis's fanout, which the copy does not have: the copy's loads
            # read the buffer's input.
            source = pins["A"]
            aliases[net] = source
            pending.append(source)
            continue
        cone[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS and input_net:
                pending.append(input_net)

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    for name in cone:
        master, pins = cone[name]
        cone[name] = (master, {pin: (net if pin in OUTPUT_PINS else resolve(net)) for pin, net in pins.items()})

    # TCL LISTS
    with open(output, "w") as out:
        out.write(f"# Written by eco/eco2/cone.py from {netlist}\n")
        out.write("set cone_cells {\n")
        for name in sorted(cone):
            master, pins = cone[name]
            pairs = " ".join(f"{{{pin} {tcl_word(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(db_name(name))} {master} {{{pairs}}}}}\n")
        out.write("}\n")
        out.write("set cone_inputs {\n")
        for net in sorted(boundary):
            kind, ref, pin = boundary[net]
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(ref)} {tcl_word(pin)}}}\n")
        out.write("}\n")
        out.write("set cone_ends {\n")
        for name in ends:
            out.write(f"  {{{tcl_word(db_name(name))} {tcl_word(resolve(cells[name][1]['D']))}}}\n")
        out.write("}\n")
    print(f"cone.py: {len(cone)} cells, {len(boundary)} inputs, {len(ends)} ends")


if __name__ == "__main__":
    main()
