import collections
import struct
import sys
import zlib

import numpy
from openroad import Design, Tech

SIZE = 800

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = SIZE / max(die.dx(), die.dy())


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return slice(y0, min(y1, SIZE)), slice(x0, min(x1, SIZE))


def point(box):
    x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
    y = int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)
    return min(max(x, 0), SIZE - 1), min(max(y, 0), SIZE - 1)


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def is_pad(inst):
    master = inst.getMaster()
    return master.isPad() or master.getType().startswith("PAD")


def outline(image, box, colour):
    rows, columns = pixels(box)
    image[rows.start, columns] = image[rows.stop - 1, columns] = colour
    image[rows, columns.start] = image[rows, columns.stop - 1] = colour


# Dark blue at the pad, through green, to a pale red at the leaves, so that
# the few trunk nets stand out against the many leaf nets.
def ramp(level):
    stops = numpy.array(((20, 40, 200), (30, 160, 70), (250, 160, 140)))
    position = level * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    return (stops[index] + (position - index) * (stops[index + 1] - stops[index])).astype(numpy.uint8)


# CLOCK NETS AND DRIVERS
clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
driver = {}
for net in clock_nets:
    outputs = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    inouts = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INOUT"]
    driver[net.getName()] = (outputs + inouts + [None])[0]

# Depth from the root
# A mux with two clock inputs (functional and test clock) takes the shorter
# path, so its tree counts from its own pad. A generated clock (dotclk) has
# no clock input and counts as one stage.
depth = {}


def net_depth(net):
    name = net.getName()
    if name in depth:
        return depth[name]
    depth[name] = 0  # loop guard
    source = driver.get(name)
    if source is None:
        return 0
    inst = source.getInst()
    stage = 0 if is_pad(inst) else 1
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    inputs = [other for other in inputs if other.getSigType() == "CLOCK" and other.getName() != name]
    depth[name] = stage + min((net_depth(other) for other in inputs), default=0)
    return depth[name]


for net in clock_nets:
    net_depth(net)
deepest = max(depth.values(), default=0)

# FLOORPLAN
image = numpy.full((SIZE, SIZE, 3), 255, dtype=numpy.uint8)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        image[pixels(inst.getBBox())] = (246, 228, 170)
        outline(image, inst.getBBox(), (200, 170, 90))
    elif is_pad(inst):
        image[pixels(inst.getBBox())] = (215, 215, 215)
outline(image, die, (0, 0, 0))
outline(image, block.getCoreArea(), (110, 110, 110))

# STARS
# Deep nets are drawn first, so the shallow trunk stays on top.
star_length = 0.0
records = []
dots = []
drivers = set()
for net in sorted(clock_nets, key=lambda net: -depth[net.getName()]):
    source = driver[net.getName()]
    sinks = [iterm for iterm in net.getITerms() if iterm != source]
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    xs = [x for box in boxes for x in (box.xMin(), box.xMax())]
    ys = [y for box in boxes for y in (box.yMin(), box.yMax())]
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / micron if boxes else 0.0
    master = source.getInst().getMaster().getName() if source else "port"
    records.append((hpwl, net.getName(), master, len(sinks)))
    if source is None:
        continue

    colour = ramp(depth[net.getName()] / max(deepest, 1))
    start = source.getInst().getBBox()
    x0, y0 = point(start)
    for sink in sinks:
        end = sink.getInst().getBBox()
        star_length += sum(abs(a - b) for a, b in zip(centre(start), centre(end))) / micron
        x1, y1 = point(end)
        steps = max(abs(x1 - x0), abs(y1 - y0)) + 1
        image[numpy.rint(numpy.linspace(y0, y1, steps)).astype(int), numpy.rint(numpy.linspace(x0, x1, steps)).astype(int)] = colour
    if not is_pad(source.getInst()):
        dots.append((x0, y0, colour // 2))
        drivers.add(source.getInst().getName())

# Driver dots
for x, y, colour in dots:
    image[max(y - 1, 0):y + 2, max(x - 1, 0):x + 2] = colour

# SUMMARY
if len(sys.argv) > 3:
    print(sys.argv[3])
print(f"clock nets {len(clock_nets)}, drivers {len(drivers)} (pads not counted)")
print("depth from pad: nets")
for level, count in sorted(collections.Counter(depth.values()).items()):
    print(f"  {level:3d}: {count}")
print(f"star length {star_length:.0f} um (Manhattan, driver to sink centres)")
print("longest nets by HPWL: net, driver, sinks, HPWL um")
for hpwl, name, master, sinks in sorted(records, reverse=True)[:10]:
    print(f"  {name}  {master}  {sinks}  {hpwl:.1f}")
print(f"colour: dark blue at the pad, green, pale red at depth {deepest}; shallow nets on top")

# PNG
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(SIZE))
chunks = [(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(sys.argv[2], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        png.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
