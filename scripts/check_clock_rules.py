#!/usr/bin/env python3
"""Clock nets with a non-default rule must carry it over their routed length.

The detailed router writes short stubs at the pins with the default width
and spacing (TAPER in the DEF), up to 0.75 um long in release 1.1. A net
routed while its rule was lifted is written with TAPER on every segment, as
release 1.2's ECO left 396 clock nets. A net fails when a TAPER segment is
longer than the pin stub limit.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"FAIL clock rules: {message}")
    sys.exit(1)


def read_nets(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    units = None
    nets = []
    net = None
    inside = False
    statement = ""
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                inside = False
                break
            text = line.strip()
            if text.startswith("- "):
                net = {"name": text.split()[1], "rule": None, "segments": []}
                nets.append(net)
            if net is None:
                continue
            match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
            if match:
                net["rule"] = match.group(1)
            if text.startswith(("+ ROUTED", "NEW ")) and "RECT" not in text and "VIRTUAL" not in text:
                points = POINT.findall(text)
                length = 0
                x, y = None, None
                for point_x, point_y in points:
                    next_x = x if point_x == "*" else int(point_x)
                    next_y = y if point_y == "*" else int(point_y)
                    if x is not None:
                        length += abs(next_x - x) + abs(next_y - y)
                    x, y = next_x, next_y
                net["segments"].append((" TAPER" in f" {text} ", length))
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if inside or not nets:
        fail(f"{path}: no complete NETS section")
    return units, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stub-um", type=float, default=1.0)
    arguments = parser.parse_args()

    units, nets = read_nets(arguments.def_file)
    ruled = [net for net in nets if net["rule"]]
    if not ruled:
        fail(f"{arguments.def_file}: no net has a non-default rule")
    faults = []
    taper_total = 0.0
    ruled_total = 0.0
    for net in ruled:
        taper = sum(length for tapered, length in net["segments"] if tapered) / units
        total = sum(length for tapered, length in net["segments"]) / units
        longest = max([length for tapered, length in net["segments"] if tapered] or [0]) / units
        taper_total += taper
        ruled_total += total
        if not net["segments"]:
            faults.append(f"{net['name']} has no routed segment")
        elif longest > arguments.stub_um:
            faults.append(f"{net['name']}: a {longest:.2f} um segment without its rule, {taper:.1f} of {total:.1f} um")
    print(f"clock rules: {len(ruled)} nets with a non-default rule, {ruled_total:.1f} um routed, "
          f"{taper_total:.1f} um of pin stubs without it")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    if len(faults) > 10:
        print(f"FAIL and {len(faults) - 10} more nets")
    if faults:
        print(f"FAIL clock rules of {arguments.def_file}: {len(faults)} nets")
        sys.exit(1)
    print(f"PASS clock rules of {arguments.def_file}: every ruled net keeps its rule beyond stubs of "
          f"{arguments.stub_um} um")


if __name__ == "__main__":
    main()
