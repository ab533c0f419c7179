import struct
import sys
import zlib

import numpy

if len(sys.argv) != 4:
    sys.exit("usage: small_image.py PNG SMALL_PNG FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])

# READING
with open(source, "rb") as stream:
    data = stream.read()
if data[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"small_image.py: {source} is not a PNG file")
position = 8
compressed = b""
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    body = data[position + 8:position + 8 + length]
    if kind == b"IHDR":
        width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
        if depth != 8 or color != 2 or interlace:
            sys.exit(f"small_image.py: {source} is not 8-bit RGB without interlace")
    elif kind == b"IDAT":
        compressed += body
    position += length + 12
raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8).reshape(height, width * 3 + 1)

# Each scanline carries its own PNG filter, undone against the line above.
pixels = numpy.zeros((height, width * 3), dtype=numpy.int32)
above = numpy.zeros(width * 3, dtype=numpy.int32)
for row in range(height):
    kind = raw[row, 0]
    line = raw[row, 1:].astype(numpy.int32)
    if kind == 0:
        out = line
    elif kind == 2:
        out = (line + above) & 255
    else:
        out = numpy.zeros(width * 3, dtype=numpy.int32)
        for column in range(width * 3):
            left = out[column - 3] if column >= 3 else 0
            upper_left = above[column - 3] if column >= 3 else 0
            if kind == 1:
                predictor = left
            elif kind == 3:
                predictor = (left + above[column]) // 2
            elif kind == 4:
                estimate = left + above[column] - upper_left
                distances = (abs(estimate - left), abs(estimate - above[column]), abs(estimate - upper_left))
                predictor = (left, above[column], upper_left)[distances.index(min(distances))]
            else:
                sys.exit(f"small_image.py: {source}: unknown filter {kind}")
            out[column] = (line[column] + predictor) & 255
    pixels[row] = out
    above = out
image = pixels.reshape(height, width, 3)

# BOX FILTER
small_height, small_width = height // factor, width // factor
image = image[:small_height * factor, :small_width * factor]
small = image.reshape(small_height, factor, small_width, factor, 3).mean(axis=(1, 3)).round().astype(numpy.uint8)

# WRITING
def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

rows = b"".join(b"\x00" + small[row].tobytes() for row in range(small_height))
with open(target, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", small_width, small_height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"small_image.py: {target} {small_width} x {small_height}")
