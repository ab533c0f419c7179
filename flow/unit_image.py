import os
import re
import struct
import sys
import time
import zlib
from collections import Counter

import klayout.db as db
import numpy

UNITS = {
    "u_dep": ("dependency matrix", (31, 119, 180)),
    "u_map": ("map", (255, 127, 14)),
    "u_busy": ("busy table", (44, 160, 44)),
    "u_free_list": ("free list", (214, 39, 40)),
    "u_snapshot": ("snapshots", (148, 103, 189)),
    "u_retire_map": ("retirement map", (140, 86, 75)),
    "u_reg_port": ("register port", (227, 119, 194)),
    "top": ("top level", (120, 120, 120)),
    None: ("no unit", (205, 205, 205)),
}

# The comparator matrix holds no flops of its own, so the S2 registers that capture
# its outputs stand in for it.
DEP_REGISTERS = {
    "s2_src_slot_q", "s2_cf_slot_q", "s2_oszap_slot_q", "s2_entry_slot_q", "s2_snapshot_entry_slot_q",
    "s2_tag_index_q", "s2_tag_count_q", "s2_snapshot_tag_count_q", "s2_snapshot_any_q",
}

CONTROL_PORTS = {"clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en"}
RESET_SYNCHRONIZERS = ("u_core_reset.", "u_reg_reset.")
SCAN_PINS = {"SI", "SE"}
MAX_PINS = 50

LEF_FILES = (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x28.lef",
    "fakeregfile_64x64.lef",
)

if len(sys.argv) != 3:
    sys.exit("usage: unit_image.py DEF PNG")
def_file, png_file = sys.argv[1], sys.argv[2]
started = time.time()


def fail(message):
    sys.exit(f"unit_image.py: {def_file}: {message}")


# DEF READING
try:
    with open(def_file) as handle:
        text = handle.read()
except (OSError, UnicodeDecodeError) as error:
    sys.exit(f"unit_image.py: {error}")


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.M | re.S)
    if match is None:
        fail(f"no {name} section")
    return match.group(1).split(";")


die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if die_match is None or units_match is None:
    fail("no DIEAREA or UNITS line")
die = db.Box(*map(int, die_match.groups()))
microns = int(units_match.group(1))

placement = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
names, masters, origins = [], [], []
for statement in section("COMPONENTS"):
    fields = statement.split()
    match = placement.search(statement)
    if len(fields) >= 3 and fields[0] == "-" and match:
        names.append(fields[1])
        masters.append(fields[2])
        origins.append((int(match.group(1)), int(match.group(2)), match.group(3)))
if not names:
    fail("no placed components")
index = {name: number for number, name in enumerate(names)}

connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
nets = []
for statement in section("NETS"):
    head = re.split(r"\s\+\s", statement, maxsplit=1)
    fields = head[0].split(None, 2)
    if len(fields) < 2 or fields[0] != "-":
        continue
    pins = connection.findall(fields[2]) if len(fields) == 3 else []
    nets.append((fields[1], pins, "USE CLOCK" in statement))
if not nets:
    fail("no nets")

# CELL SIZES
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for lef in LEF_FILES:
    macro = None
    with open(os.path.join(platform, lef)) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (round(float(fields[1]) * microns), round(float(fields[3]) * microns))
unknown = sorted(set(masters) - set(sizes))
if unknown:
    fail(f"no LEF size for {', '.join(unknown[:5])}")

# NET GRAPH
# Clock, reset and scan-enable trees are followed through buffers and inverters and then left out,
# together with every net above MAX_PINS, because they touch every unit.
cell_pins = [dict() for _ in names]
for number, (_, pins, _) in enumerate(nets):
    for cell, pin in pins:
        if cell != "PIN" and cell in index:
            cell_pins[index[cell]][pin] = number

roots = []
for number, (_, pins, clock) in enumerate(nets):
    if clock or any(pin.lower().endswith("clk") for cell, pin in pins if cell != "PIN"):
        roots.append(number)
    elif any(cell == "PIN" and pin in CONTROL_PORTS for cell, pin in pins):
        roots.append(number)
    elif any(cell.startswith(RESET_SYNCHRONIZERS) and pin in ("Q", "QN") for cell, pin in pins):
        roots.append(number)
ignored = set()
while roots:
    number = roots.pop()
    if number in ignored:
        continue
    ignored.add(number)
    for cell, pin in nets[number][1]:
        if pin == "A" and cell in index and masters[index[cell]].startswith(("BUF", "INV", "HB")):
            output = cell_pins[index[cell]].get("Y")
            if output is not None:
                roots.append(output)
control_nets = len(ignored)
ignored.update(number for number, (_, pins, _) in enumerate(nets) if len(pins) > MAX_PINS)

members = {}
for number, (_, pins, _) in enumerate(nets):
    if number not in ignored:
        members[number] = sorted({index[cell] for cell, pin in pins
                                  if cell in index and pin not in SCAN_PINS})
cell_nets = [[] for _ in names]
for number, cells in members.items():
    for cell in cells:
        cell_nets[cell].append(number)

# UNIT ASSIGNMENT
# Unnamed cells take the unit of the nearest named register, and a tie goes to the unit with more
# neighbours. Top-level registers stop the search, so logic between a unit and a pipeline register
# goes to the unit, and only what no unit reaches is then given to the top level.


def named_unit(name):
    name = name.replace("\\", "")
    if "." in name:
        prefix = name.split(".", 1)[0]
        return prefix if prefix in UNITS else "top"
    if "$" in name:
        return "u_dep" if name.split("$")[0].split("[")[0] in DEP_REGISTERS else "top"
    return None


def spread(frontier):
    while frontier:
        votes = {}
        for cell in frontier:
            for number in cell_nets[cell]:
                for other in members[number]:
                    if unit[other] is None:
                        votes.setdefault(other, Counter())[unit[cell]] += 1
        for cell, counter in votes.items():
            unit[cell] = max(counter, key=lambda key: (counter[key], -order.index(key)))
        frontier = list(votes)


seeds = [named_unit(name) for name in names]
if all(key in (None, "top") for key in seeds):
    fail("no registers with a unit name")
unit = list(seeds)
order = list(UNITS)
spread([cell for cell, key in enumerate(unit) if key not in (None, "top")])
spread([cell for cell, key in enumerate(unit) if key == "top"])

# SHARES
# Taps, end caps and fillers have no signal pins and are left out of the shares.
macro_masters = ("fakeram", "fakeregfile")
standard = [cell for cell in range(len(names)) if not masters[cell].startswith(macro_masters)]
logic = [cell for cell in standard if cell_pins[cell]]
if not logic:
    fail("no standard cell on any net")
assigned = Counter(unit[cell] for cell in logic)
named = Counter(seeds[cell] for cell in logic)
print(f"{len(standard)} standard cells, {len(standard) - len(logic)} of them without signal pins")
print(f"{len(nets)} nets, {control_nets} in clock, reset and scan-enable trees, "
      f"{len(ignored) - control_nets} more above {MAX_PINS} pins")
print(f"{'unit':16} {'named':>7} {'cells':>7} {'share':>7}")
for key in UNITS:
    share = 100.0 * assigned[key] / len(logic)
    print(f"{key or 'no unit':16} {named[key] if key else '':>7} {assigned[key]:7d} {share:6.1f}%")

# PIXEL GRID
# One pixel is 103 nm, so the 205.2 um die is just under 2000 pixels wide.
pixel = 103
margin = 20 * pixel
legend = 100 * pixel
origin = db.Point(die.left - margin, die.bottom - margin - legend)
columns = (die.width() + 2 * margin) // pixel + 1
rows = (die.height() + 2 * margin + legend) // pixel + 1
image = numpy.ones((rows, columns, 3))


def paint(region, color, gain=5.0):
    region.merge()
    grid = region.rasterize(origin, db.Vector(pixel, pixel), columns, rows)
    alpha = 1.0 - numpy.exp(-gain * numpy.flipud(numpy.array(grid)) / (pixel * pixel))
    image[:] = image * (1.0 - alpha[:, :, None]) + numpy.array(color) / 255.0 * alpha[:, :, None]


# PLACED CELLS
cells = {key: db.Region() for key in UNITS}
macros = {key: db.Region() for key in UNITS}
for cell, (x, y, orientation) in enumerate(origins):
    width, height = sizes[masters[cell]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    target = macros if masters[cell].startswith(macro_masters) else cells
    target[unit[cell]].insert(db.Box(x, y, x + width, y + height))
for key, (_, color) in UNITS.items():
    paint(cells[key], color)

# LEGEND
font = db.TextGenerator.default_generator()
left, baseline = die.left, die.bottom - margin - 35 * pixel
for number, (key, (label, color)) in enumerate(UNITS.items()):
    if number == 5:
        left, baseline = die.left, baseline - 35 * pixel
    swatch = db.Region(db.Box(left, baseline, left + 30 * pixel, baseline + 20 * pixel))
    paint(swatch, color)
    share = 100.0 * assigned[key] / len(logic)
    text = font.text(f"{label} {share:.1f}%", 1.0 / microns, 2.2)
    paint(text.moved(left + 40 * pixel, baseline + 2 * pixel), (0, 0, 0))
    left += 400 * pixel
macros["top"].insert(db.Box(left, baseline, left + 30 * pixel, baseline + 20 * pixel))
text = font.text("macro, in its unit colour", 1.0 / microns, 2.2)
paint(text.moved(left + 40 * pixel, baseline + 2 * pixel), (0, 0, 0))

# MACRO BLOCKS
bottom, span = origin.y, rows * pixel
hatch = db.Region()
for offset in range(origin.x - span, origin.x + columns * pixel, 8 * pixel):
    hatch.insert(db.Polygon([db.Point(offset, bottom), db.Point(offset + pixel, bottom),
                             db.Point(offset + pixel + span, bottom + span),
                             db.Point(offset + span, bottom + span)]))
for key, (_, color) in UNITS.items():
    blocks = macros[key]
    if not blocks.is_empty():
        paint(hatch & blocks, color, 1.5)
        paint(blocks - blocks.sized(-2 * pixel), color)
paint(db.Region(die) - db.Region(die).sized(-pixel), (0, 0, 0), 1.0)

# PNG OUTPUT
pixels = (numpy.clip(image, 0.0, 1.0) * 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"tEXt", b"Software\x00flow/unit_image.py"))
    handle.write(chunk(b"tEXt", b"Source\x00" + os.path.basename(def_file).encode()))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    handle.write(chunk(b"IEND", b""))
print(f"unit_image.py: wrote {png_file} ({columns} x {rows} pixels) in {time.time() - started:.0f} s")
