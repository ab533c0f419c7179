import os
import struct
import sys
import zlib

import klayout.db as db
import numpy

if len(sys.argv) != 3:
    sys.exit("usage: route_image.py DEF PNG")
def_file, png_file = sys.argv[1], sys.argv[2]
if not os.path.isfile(def_file):
    sys.exit(f"route_image.py: {def_file}: no such file")

# LEF/DEF READING
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x28.lef",
    "fakeregfile_64x64.lef",
)]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.produce_net_names = False
config.produce_via_geometry = False

# The power mesh shares its layer numbers with the signal wires unless it gets its own datatype.
config.special_routing_datatype = 7

layout = db.Layout()
try:
    layout.read(def_file, options)
except RuntimeError as error:
    sys.exit(f"route_image.py: {def_file}: {error}")
top = layout.top_cell()
if top is None or top.bbox().empty():
    sys.exit(f"route_image.py: {def_file}: no design read")


def shapes(name, datatypes):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype in datatypes:
            region.insert(top.begin_shapes_rec(index))
    return region


# PIXEL GRID
# One pixel is 103 nm, so the 205.2 um die is just under 2000 pixels wide.
die = top.bbox()
pixel = 103
margin = 20 * pixel
legend = 60 * pixel
origin = db.Point(die.left - margin, die.bottom - margin - legend)
columns = (die.width() + 2 * margin) // pixel + 1
rows = (die.height() + 2 * margin + legend) // pixel + 1
image = numpy.ones((rows, columns, 3))


def coverage(region):
    region.merge()
    grid = region.rasterize(origin, db.Vector(pixel, pixel), columns, rows)
    return numpy.flipud(numpy.array(grid)) / (pixel * pixel)


def paint(region, color, gain=1.0):
    alpha = (1.0 - numpy.exp(-gain * coverage(region)))[:, :, None]
    image[:] = image * (1.0 - alpha) + numpy.array(color) / 255.0 * alpha


# ROUTING LAYERS
power = shapes("M8", (7,)) + shapes("M9", (7,))
paint(power, (150, 150, 150), 0.3)

# Local layers are painted lighter than the long-distance ones, so M5 to M7 stay readable on top.
colors = {
    "M2": (40, 110, 230),
    "M3": (40, 160, 70),
    "M4": (240, 150, 20),
    "M5": (215, 40, 45),
    "M6": (135, 60, 175),
    "M7": (0, 170, 190),
}
gains = {"M2": 2.0, "M3": 2.0, "M4": 2.0, "M5": 4.0, "M6": 4.0, "M7": 5.0}
wires = 0
for name, color in colors.items():
    region = shapes(name, (0, 2))
    wires += region.count()
    paint(region, color, gains[name])
if wires == 0:
    sys.exit(f"route_image.py: {def_file}: no routed wires on M2 to M7")

# MACRO BLOCKS
blocks = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("fakeram", "fakeregfile")):
        blocks.insert(instance.bbox())
if blocks.is_empty():
    sys.exit(f"route_image.py: {def_file}: no macros placed")

# LEGEND
font = db.TextGenerator.default_generator()
entries = [(name, color, gains[name]) for name, color in colors.items()]
entries += [("M8/M9 power", (150, 150, 150), 0.3), ("macro", None, 0.0)]
left = die.left
baseline = die.bottom - margin - 35 * pixel
for label, color, gain in entries:
    swatch = db.Region(db.Box(left, baseline, left + 30 * pixel, baseline + 20 * pixel))
    if color is None:
        blocks += swatch
    else:
        paint(swatch, color, gain)
    text = font.text(label, layout.dbu, 2.2).moved(left + 40 * pixel, baseline + 2 * pixel)
    paint(text, (0, 0, 0), 5.0)
    left = text.bbox().right + 60 * pixel

# HATCHED MACROS AND DIE EDGE
bottom, span = origin.y, rows * pixel
hatch = db.Region()
for offset in range(origin.x - span, origin.x + columns * pixel, 8 * pixel):
    hatch.insert(db.Polygon([db.Point(offset, bottom), db.Point(offset + pixel, bottom),
                             db.Point(offset + pixel + span, bottom + span),
                             db.Point(offset + span, bottom + span)]))
paint(blocks, (60, 60, 60), 0.3)
paint(hatch & blocks, (30, 30, 30), 1.5)
paint(blocks - blocks.sized(-2 * pixel), (0, 0, 0), 2.0)
paint(db.Region(die) - db.Region(die).sized(-pixel), (0, 0, 0), 1.0)

# PNG OUTPUT
pixels = (numpy.clip(image, 0.0, 1.0) * 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"tEXt", b"Software\x00flow/route_image.py"))
    handle.write(chunk(b"tEXt", b"Source\x00" + os.path.basename(def_file).encode()))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    handle.write(chunk(b"IEND", b""))
print(f"route_image.py: wrote {png_file} ({columns} x {rows} pixels, {wires} wire shapes)")
