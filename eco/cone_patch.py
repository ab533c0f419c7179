"""Copy the cones that a functional change adds, from the resynthesized netlist.

The cones start at the registers and clock gates that the old netlist lacks,
and at the nets named with --join, and end at old registers, old clock gates,
ports and the nets of output ports. The result is a Tcl file of cells, nets and pin connections for
the ECO stage, which resolves each end point in the routed database.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CELL_PATTERN = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_PATTERN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)]*?)\s*\)")
PORT_PATTERN = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base(name):
    return name.split("$")[0]


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_gate(master):
    return master.startswith("ICG")


def read_netlist(path):
    text = open(path).read()
    start = text.index("module ")
    body = text[start:]
    ports = {"input": set(), "output": set()}
    for direction, high, low, name in PORT_PATTERN.findall(body):
        name = plain(name)
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[direction].add(f"{name}[{bit}]")
        else:
            ports[direction].add(name)
    cells = {}
    for master, name, pins in CELL_PATTERN.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        connections = {}
        for pin, net in PIN_PATTERN.findall(pins):
            connections[pin] = plain(net)
        cells[plain(name)] = (master, connections)
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return ports, cells, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new_netlist")
    parser.add_argument("old_netlist")
    parser.add_argument("out_tcl")
    parser.add_argument("--join", action="append", default=[], help="net of the new netlist to bring in")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    new_ports, new_cells, new_drivers = read_netlist(args.new_netlist)
    _, old_cells, old_drivers = read_netlist(args.old_netlist)
    old_registers = {base(name) for name, (master, _) in old_cells.items() if is_register(master)}
    old_gates = {name for name, (master, _) in old_cells.items() if is_gate(master)}

    # SEEDS
    kept = set()
    for name, (master, _) in new_cells.items():
        if is_register(master) and base(name) not in old_registers:
            kept.add(name)
        elif is_gate(master) and name not in old_gates:
            kept.add(name)
    if not kept:
        sys.exit("cone_patch: the new netlist has no new register or clock gate")
    pending = []
    for name in kept:
        pending.extend(net for pin, net in new_cells[name][1].items() if pin not in OUTPUT_PINS)
    join_nets = []
    for pattern in args.join:
        matched = sorted(net for net in new_drivers if re.fullmatch(pattern, net))
        if not matched:
            sys.exit(f"cone_patch: no net of the new netlist matches {pattern}")
        join_nets.extend(matched)
        pending.extend(matched)

    # BACKWARD TRACE
    ends = {}
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new_ports["input"]:
            ends[net] = ("port", net, "")
            continue
        # An output keeps its function, so its net in the database serves.
        if net in new_ports["output"]:
            ends[net] = ("output", net, "")
            continue
        if net not in new_drivers:
            sys.exit(f"cone_patch: net {net} has no driver in the new netlist")
        driver, pin = new_drivers[net]
        master, connections = new_cells[driver]
        if is_register(master):
            if base(driver) in old_registers:
                ends[net] = ("register", base(driver), pin)
            elif driver not in kept:
                sys.exit(f"cone_patch: register {driver} is neither old nor new")
            continue
        if is_gate(master) and driver not in kept:
            ends[net] = ("gate", driver, pin)
            continue
        if master.startswith("fake"):
            sys.exit(f"cone_patch: the cone of {net} reaches macro {driver}")
        if driver not in kept:
            kept.add(driver)
            pending.extend(n for p, n in connections.items() if p not in OUTPUT_PINS)

    # NAMES IN THE DATABASE
    # Registers and clock gates keep their names. Other cells, unnamed nets
    # and nets named in the old netlist take the prefix, so that they cannot
    # meet a name of the database.
    def cell_name(name):
        master = new_cells[name][0]
        if is_register(master) or is_gate(master):
            return name
        return args.prefix + name.strip("_")

    def net_name(net):
        if net in ends:
            return None
        if re.fullmatch(r"_\d+_", net) or net in old_drivers:
            return args.prefix + net.strip("_")
        return net

    lines = ["# Generated by eco/cone_patch.py from the resynthesized netlist; do not edit."]
    cells_out = []
    pins_out = []
    nets_out = set()
    for name in sorted(kept):
        master, connections = new_cells[name]
        if is_register(master):
            flavour = master.split("_ASAP7_75t_")[1]
            if not re.match(r"DFFHQNx\d", master):
                sys.exit(f"cone_patch: register {name} is a {master}, which has no scan twin")
            master = f"SDFHx1_ASAP7_75t_{flavour}"
        cells_out.append(f"{{{cell_name(name)}}} {master}")
        for pin, net in sorted(connections.items()):
            if not net:
                continue
            if net in ends:
                kind, reference, end_pin = ends[net]
                pins_out.append(f"{{{cell_name(name)}}} {pin} {kind} {{{reference}}} {end_pin or '-'}")
            else:
                nets_out.add(net_name(net))
                pins_out.append(f"{{{cell_name(name)}}} {pin} net {{{net_name(net)}}} -")
    lines.append("set eco_cells {")
    lines.extend(f"    {{{entry}}}" for entry in cells_out)
    lines.append("}")
    lines.append("set eco_nets {")
    lines.extend(f"    {{{net}}}" for net in sorted(nets_out))
    lines.append("}")
    lines.append("set eco_pins {")
    lines.extend(f"    {{{entry}}}" for entry in pins_out)
    lines.append("}")
    lines.append("set eco_join_nets {")
    lines.extend(f"    {{{net_name(net)}}}" for net in join_nets)
    lines.append("}")
    with open(args.out_tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    registers = sum(1 for name in kept if is_register(new_cells[name][0]))
    gates = sum(1 for name in kept if is_gate(new_cells[name][0]))
    print(f"cone_patch: {len(kept)} cells ({registers} registers, {gates} clock gates), "
          f"{len(nets_out)} nets, {len(set(ends.values()))} end points")


if __name__ == "__main__":
    main()
