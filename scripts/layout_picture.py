# Draws a placed database as a small PNG: openroad -python -exit
# scripts/layout_picture.py ODB PNG. Standard cells show as density, macros
# in yellow, pads in grey and the keep-out blockage in red.
import struct
import sys
import zlib

import numpy
import odb
from openroad import Design, Tech

SIZE = 800

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
die = block.getDieArea()
scale = SIZE / max(die.dx(), die.dy())


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return slice(y0, y1), slice(x0, x1)


density = numpy.zeros((SIZE, SIZE))
image = numpy.full((SIZE, SIZE, 3), 255, dtype=numpy.uint8)
solid = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        solid.append((box, (224, 176, 64)))
    elif master.isPad() or master.getType().startswith("PAD"):
        solid.append((box, (150, 150, 150)))
    elif master.isCore() and not master.isFiller():
        rows, columns = pixels(box)
        density[rows, columns] += 1.0 / max(1, (rows.stop - rows.start) * (columns.stop - columns.start))

# Cell density, about one cell per pixel at full shade
shade = numpy.clip(density / max(numpy.percentile(density[density > 0], 60), 1e-9), 0, 1)
for channel, colour in enumerate((40, 90, 170)):
    image[:, :, channel] = (255 - shade * (255 - colour)).astype(numpy.uint8)
for box, colour in solid:
    image[pixels(box)] = colour
for blockage in block.getBlockages():
    image[pixels(blockage.getBBox())] = (192, 48, 32)

# Core outline
core = block.getCoreArea()
rows, columns = pixels(core)
image[rows.start, columns] = image[rows.stop - 1, columns] = (0, 0, 0)
image[rows, columns.start] = image[rows, columns.stop - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(SIZE))
chunks = [(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(sys.argv[2], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        png.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
