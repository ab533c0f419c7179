#!/usr/bin/env python3
"""Power of a final database by unit, cell class and threshold voltage.

Reads the per-instance table that the sign-off's power check writes
(instances.tsv) and the final netlist. Registers, clock gates and macros
belong to the unit in their name. Every other logic cell is given the unit of
the nearest register, clock gate or macro that it feeds, so a cell that feeds
two units goes to the one fewer cells away.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
TOP_PREFIXES = ("s1_", "s2_", "s3_", "s4_", "s5_", "ret_", "wb_")
REPAIR_PREFIXES = ("place", "rebuffer", "split", "fanout", "wire", "load_slew", "max_cap", "max_length", "gain")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Returns cell -> (master, {pin: [nets]}) for every leaf instance."""
    text = open(path).read()
    body = text.split(";")
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(")
    for part in body:
        match = statement.match(part)
        if not match or match.group(1) in {"module", "input", "output", "wire", "inout", "assign"}:
            continue
        master, name, connections = match.groups()
        pins = {}
        starts = [(m.group(1), m.end()) for m in pin.finditer(connections)]
        for index, (pin_name, start) in enumerate(starts):
            depth = 1
            position = start
            while depth and position < len(connections):
                if connections[position] == "(":
                    depth += 1
                elif connections[position] == ")":
                    depth -= 1
                position += 1
            value = connections[start:position - 1].strip().strip("{}")
            nets = [plain(net) for net in re.split(r",(?![^\[]*\])", value) if net.strip()]
            pins[pin_name] = nets
        cells[plain(name)] = (master, pins)
    if not cells:
        fail(f"{path}: no instances")
    return cells


def cell_class(name, master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if name.startswith(("spare_", "tie_spare_")):
        return "spare"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "register"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or name.startswith("PHY"):
        return "physical"
    # The release 1.2 ECO names its tree buffers eco_clkbuf_* and its hold
    # buffers eco_hold_*; its eco_hold_load_buf_* drive a load enable.
    if name.startswith(("clkbuf", "clkload", "delaybuf", "cts", "eco_clkbuf")):
        return "clock tree"
    if name.startswith(("hold", "eco_hold")) and not name.startswith("eco_hold_load_buf"):
        return "hold buffer"
    if name.startswith(("input", "output")):
        return "port buffer"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffer"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def register_unit(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    for prefix in TOP_PREFIXES:
        if name.startswith(prefix):
            return "top " + prefix.rstrip("_")
    return "top other"


def vt(master):
    for suffix, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith("ASAP7_75t" + suffix):
            return label
    return "macro" if master.startswith("fake") else "other"


def attribute(cells, classes):
    """Unit of each cell: its own for registers, gates and macros, else the nearest fed one."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin_name, nets in pins.items():
            if pin_name in OUTPUT_PINS:
                for net in nets:
                    driver[net] = name
    unit = {}
    frontier = collections.deque()
    for name, (master, pins) in cells.items():
        if classes.get(name) in ("register", "clock gate", "macro"):
            unit[name] = register_unit(name)
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        for pin_name, nets in cells[name][1].items():
            if pin_name in OUTPUT_PINS:
                continue
            for net in nets:
                source = driver.get(net)
                if source is None or source in unit:
                    continue
                if classes.get(source) in ("register", "clock gate", "macro"):
                    continue
                unit[source] = unit[name]
                frontier.append(source)
    return unit


def read_sizes(paths):
    """Cell area in um2 of every macro of the LEF files."""
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--title", default="")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the area column")
    arguments = parser.parse_args()
    sizes = read_sizes(arguments.lef) if arguments.lef else None

    rows = read_instances(arguments.instances)
    cells = read_netlist(arguments.netlist)
    classes = {name: cell_class(name, row[0]) for name, row in rows.items()}
    missing = [name for name, row in rows.items() if classes[name] != "physical" and name not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")
    unit = attribute(cells, classes)

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    area = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_vt = collections.defaultdict(lambda: [0, 0.0, 0.0])
    unplaced = collections.Counter()
    for name, (master, internal, switching, leakage, total) in rows.items():
        kind = classes[name]
        if kind == "physical":
            continue
        entry = by_class[kind]
        if sizes is not None:
            if master not in sizes:
                fail(f"{name}: no size for {master} in the LEF files")
            area[kind] += sizes[master]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        owner = "clock tree" if kind == "clock tree" else unit.get(name)
        if owner is None:
            owner = "feeds no register"
            unplaced[kind] += 1
        by_unit[owner][kind] += total
        by_unit[owner]["cells"] += 1
        voltage = by_vt[vt(master)]
        voltage[0] += 1
        voltage[1] += total
        voltage[2] += leakage

    mw = 1e3
    print(f"# Generated by scripts/power_table.py from {arguments.instances} and {arguments.netlist}{arguments.title}")
    print("# power in mW at the sign-off's power corner on the workload activity")
    print()
    area_head = f"{'area':>11}" if sizes is not None else ""
    print(f"{'class':<14}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}{area_head}")
    grand = [0, 0.0, 0.0, 0.0, 0.0]
    grand_area = 0.0
    for kind in ("macro", "clock tree", "clock gate", "register", "hold buffer", "repair buffer", "port buffer", "logic", "tie", "spare"):
        entry = by_class.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        grand = [a + b for a, b in zip(grand, entry)]
        grand_area += area[kind]
        area_text = f"{area[kind]:>11.1f}" if sizes is not None else ""
        print(f"{kind:<14}{entry[0]:>8}{entry[1]*mw:>10.3f}{entry[2]*mw:>11.3f}{entry[3]*mw:>9.3f}{entry[4]*mw:>9.3f}{area_text}")
    area_text = f"{grand_area:>11.1f}" if sizes is not None else ""
    print(f"{'total':<14}{grand[0]:>8}{grand[1]*mw:>10.3f}{grand[2]*mw:>11.3f}{grand[3]*mw:>9.3f}{grand[4]*mw:>9.3f}{area_text}")
    if sizes is not None:
        print("# area in um2 from the LEF sizes; the sign-off's cell area is the total less the macros")
    print()

    columns = ("macro", "clock gate", "register", "logic", "repair buffer", "hold buffer", "port buffer", "clock tree", "spare")
    print(f"{'unit':<18}{'cells':>7}" + "".join(f"{c.split()[0][:8]:>10}" for c in columns) + f"{'total':>9}")
    for owner in sorted(by_unit, key=lambda key: -sum(v for k, v in by_unit[key].items() if k != "cells")):
        values = by_unit[owner]
        total = sum(v for k, v in values.items() if k != "cells")
        print(f"{owner:<18}{int(values['cells']):>7}" + "".join(f"{values.get(c, 0.0)*mw:>10.3f}" for c in columns) + f"{total*mw:>9.3f}")
    print()

    print(f"{'threshold':<10}{'cells':>8}{'total':>9}{'leakage':>9}")
    for label in ("RVT", "LVT", "SLVT", "macro", "other"):
        if label in by_vt:
            cells_count, total, leakage = by_vt[label]
            print(f"{label:<10}{cells_count:>8}{total*mw:>9.3f}{leakage*mw:>9.3f}")
    if unplaced:
        print()
        print("cells that feed no register, gate or macro (output ports only): " + ", ".join(f"{k} {v}" for k, v in sorted(unplaced.items())))


if __name__ == "__main__":
    main()
