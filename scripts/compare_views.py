#!/usr/bin/env python3
"""Compare two sets of hand-off views, for example release 1.1's and 1.2's.

    python3 scripts/compare_views.py OLD_DIR NEW_DIR

The block's outside must not change between the releases of one frozen
block: the LEF's outline and pins, the pin file and the Liberty views' pins
and arc kinds are compared exactly, and any difference fails. What may
change is reported: the LEF's obstructions, the Liberty views' area and
values (by pin, arc kind and table, the largest change of any entry), and the SDC
lines. A view that is missing or that can't be parsed fails.
"""
import re
import sys
from pathlib import Path

faults = []


def read(path):
    if not path.is_file():
        faults.append(f"{path} is missing")
        return None
    return path.read_text()


def body(text):
    """The text without the generator's first comment line."""
    lines = text.splitlines()
    while lines and (lines[0].startswith("#") or lines[0].startswith("/*")):
        lines = lines[1:]
    return lines


# LEF
def lef_parts(text, name):
    lines = body(text)
    outside, obstructions = [], []
    in_obs = False
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        if in_obs:
            obstructions.append(stripped)
            if stripped == "END":
                in_obs = False
        else:
            outside.append(stripped)
    if not any(line.startswith("SIZE ") for line in outside):
        faults.append(f"{name}: no SIZE line")
    pins = [line for line in outside if line.startswith("PIN ")]
    if not pins:
        faults.append(f"{name}: no PIN")
    return outside, obstructions, len(pins)


def compare_lef(old_dir, new_dir):
    old, new = read(old_dir / "renamer.lef"), read(new_dir / "renamer.lef")
    if old is None or new is None:
        return
    old_out, old_obs, old_pins = lef_parts(old, "old LEF")
    new_out, new_obs, new_pins = lef_parts(new, "new LEF")
    if old_out != new_out:
        changed = sum(1 for a, b in zip(old_out, new_out) if a != b) + abs(len(old_out) - len(new_out))
        faults.append(f"LEF: outline or pins differ ({changed} lines)")
    print(f"LEF: {new_pins} pins, outline and pins {'equal' if old_out == new_out else 'DIFFERENT'}; "
          f"obstructions {'equal' if old_obs == new_obs else 'changed'} "
          f"({len(old_obs)} and {len(new_obs)} lines)")


def compare_pins(old_dir, new_dir):
    old, new = read(old_dir / "renamer.pins"), read(new_dir / "renamer.pins")
    if old is None or new is None:
        return
    if old != new:
        faults.append("pin file differs")
    print(f"pin file: {len(new.splitlines())} lines, {'equal' if old == new else 'DIFFERENT'}")


# LIBERTY
GROUP = re.compile(r'^\s*(bus|pin|timing)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'^\s*values\s*\(\s*"([^)]*)"\s*\)')
AREA = re.compile(r'^\s*area\s*:\s*([0-9.]+)')


def liberty(text, name):
    """Pins, area and {(pin, related, type, table): the table's values}."""
    arcs, pins, area = {}, set(), None
    stack = []          # (kind, name) of open groups
    timing = {}
    table = None
    for number, line in enumerate(text.splitlines(), 1):
        match = GROUP.match(line)
        if match:
            kind, group = match.groups()
            stack.append((kind, group))
            if kind == "pin":
                pins.add(group)
            if kind == "timing":
                timing = {}
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            stack.append(("table", table))
            continue
        match = ATTRIBUTE.match(line)
        if match and stack and stack[-1][0] == "timing":
            timing[match.group(1)] = match.group(2)
            continue
        match = VALUES.match(line)
        if match and stack and stack[-1][0] == "table":
            try:
                values = [float(value) for value in re.split(r'[,\s"]+', match.group(1)) if value]
            except ValueError:
                faults.append(f"{name} line {number}: values not parsed")
                continue
            pin = next((group for kind, group in reversed(stack) if kind == "pin"), None)
            if pin is None or not values:
                faults.append(f"{name} line {number}: a table outside a pin")
                continue
            key = (pin, timing.get("related_pin", "-"), timing.get("timing_type", "combinational"), table)
            if key in arcs:
                faults.append(f"{name} line {number}: a second table {' '.join(key)}")
            arcs[key] = values
            continue
        match = AREA.match(line)
        if match and area is None:
            area = float(match.group(1))
        if line.strip().startswith("}") and stack:
            stack.pop()
        elif "{" in line:
            stack.append(("other", line.strip()))
    if not arcs:
        faults.append(f"{name}: no timing table parsed")
    if area is None:
        faults.append(f"{name}: no area")
    return pins, area, arcs


def compare_liberty(old_dir, new_dir, tag):
    old_text = read(old_dir / f"renamer_{tag}.lib")
    new_text = read(new_dir / f"renamer_{tag}.lib")
    if old_text is None or new_text is None:
        return
    old_pins, old_area, old_arcs = liberty(old_text, f"old {tag} Liberty")
    new_pins, new_area, new_arcs = liberty(new_text, f"new {tag} Liberty")
    if old_pins != new_pins:
        faults.append(f"{tag} Liberty: pins differ ({len(old_pins ^ new_pins)})")
    kinds = lambda arcs: {key[:3] for key in arcs}
    if kinds(old_arcs) != kinds(new_arcs):
        missing = len(kinds(old_arcs) - kinds(new_arcs))
        added = len(kinds(new_arcs) - kinds(old_arcs))
        faults.append(f"{tag} Liberty: arcs differ ({missing} gone, {added} new)")
    common = sorted(set(old_arcs) & set(new_arcs))
    def change(key):
        old, new = old_arcs[key], new_arcs[key]
        if len(old) != len(new):
            faults.append(f"{tag} Liberty: {' '.join(key)} has {len(old)} and {len(new)} entries")
            return 0.0, 0
        index = max(range(len(old)), key=lambda i: abs(new[i] - old[i]))
        return new[index] - old[index], index
    deltas = sorted(((*change(key), key) for key in common), key=lambda item: -abs(item[0]))
    changed = [item for item in deltas if abs(item[0]) >= 0.00001]
    print(f"{tag} Liberty: {len(new_pins)} pins, {len(common)} tables, {len(changed)} changed; "
          f"area {old_area} -> {new_area} um2")
    for kind in ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
        of_kind = [item for item in deltas if item[2][2] == kind]
        if of_kind:
            delta, index, key = max(of_kind, key=lambda item: abs(item[0]))
            print(f"  {kind:20s} {len(of_kind):5d} tables, largest change {delta:+8.2f} ps "
                  f"({key[0]} {key[3]}: {old_arcs[key][index]:.2f} -> {new_arcs[key][index]:.2f})")


def compare_sdc(old_dir, new_dir):
    names = sorted(path.name for path in old_dir.glob("renamer*.sdc"))
    if not names:
        faults.append(f"{old_dir}: no SDC")
    for name in names:
        old, new = read(old_dir / name), read(new_dir / name)
        if old is None or new is None:
            continue
        old_lines, new_lines = body(old), body(new)
        differing = sum(1 for a, b in zip(old_lines, new_lines) if a != b) + abs(len(old_lines) - len(new_lines))
        print(f"{name}: {len(new_lines)} lines, {differing} differ")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_views.py OLD_DIR NEW_DIR")
    old_dir, new_dir = Path(sys.argv[1]), Path(sys.argv[2])
    compare_lef(old_dir, new_dir)
    compare_pins(old_dir, new_dir)
    for tag in ("ss", "ff"):
        compare_liberty(old_dir, new_dir, tag)
    compare_sdc(old_dir, new_dir)
    if faults:
        print("\n".join(f"fault: {fault}" for fault in faults))
        print(f"VIEWS DIFFER: {len(faults)} faults")
        sys.exit(1)
    print("VIEWS COMPARED: outline, pins and arcs equal")


if __name__ == "__main__":
    main()
