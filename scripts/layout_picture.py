# usage: openroad -python -no_init -exit scripts/layout_picture.py DATABASE PICTURE.png [WIDTH [PATHS [CELLS]]]
# PATHS lists one path a line, its instances in order ("-" for none); clock trunk nets are drawn in green, paths in
# orange; CELLS lists instances, one a line, drawn as red marks (an ECO's added cells, say)

import sys, zlib, struct
import numpy as np
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = np.full((height, width, 3), 255, np.uint8)
density = np.zeros((height, width), np.float32)

def span(box):
    x0, x1 = int(box.xMin() * scale), max(int(box.xMax() * scale), int(box.xMin() * scale) + 1)
    y0, y1 = int(box.yMin() * scale), max(int(box.yMax() * scale), int(box.yMin() * scale) + 1)
    return slice(height - y1, height - y0), slice(x0, x1)

for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced() or inst.getMaster().getType() != "CORE":
        continue
    box = inst.getBBox()
    cx, cy = int((box.xMin() + box.xMax()) / 2 * scale), int((box.yMin() + box.yMax()) / 2 * scale)
    if 0 <= cx < width and 0 <= cy < height:
        density[height - 1 - cy, cx] += box.getDX() * box.getDY() * scale * scale
kernel = 7
padded = np.pad(density, kernel // 2, mode="edge")
summed = padded.cumsum(0).cumsum(1)
summed = np.pad(summed, ((1, 0), (1, 0)))
smooth = (summed[kernel:, kernel:] - summed[:-kernel, kernel:] - summed[kernel:, :-kernel] + summed[:-kernel, :-kernel])
shade = np.clip(smooth / (kernel * kernel) / 0.9, 0, 1.0)
image[:] = (255 - shade[..., None] * np.array([175, 160, 120])).astype(np.uint8)

for blockage in block.getBlockages():
    rows, cols = span(blockage.getBBox())
    sub = image[rows, cols]
    yy, xx = np.indices(sub.shape[:2])
    sub[(xx + yy) % 8 < 2] = (210, 40, 40)
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    rows, cols = span(box)
    image[rows, cols] = (70, 110, 190)
    band = 6
    pins_north = inst.getOrient() in ("MX", "R180")
    if pins_north:
        image[rows.start:rows.start + band, cols] = (20, 40, 110)
    else:
        image[rows.stop - band:rows.stop, cols] = (20, 40, 110)
core = block.getCoreArea()
rows, cols = span(core)
image[rows.start, cols] = image[rows.stop - 1, cols] = (90, 90, 90)
image[rows, cols.start] = image[rows, cols.stop - 1] = (90, 90, 90)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = min(int((box.xMin() + box.xMax()) / 2 * scale), width - 1)
            y = min(int((box.yMin() + box.yMax()) / 2 * scale), height - 1)
            image[max(0, height - 1 - y - 2):height - y + 2, max(0, x - 2):x + 3] = (0, 0, 0)

def line(x0, y0, x1, y1, colour):
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for t in np.linspace(0.0, 1.0, steps + 1):
        x = min(max(int(x0 + (x1 - x0) * t), 0), width - 1)
        y = min(max(int(y0 + (y1 - y0) * t), 0), height - 1)
        image[max(0, height - 2 - y):height - y, max(0, x - 1):x + 1] = colour


def centre(inst):
    box = inst.getBBox()
    return int((box.xMin() + box.xMax()) / 2 * scale), int((box.yMin() + box.yMax()) / 2 * scale)


# clock trunk: nets on a non-default rule, from their driver to each load
for net in block.getNets():
    if net.getNonDefaultRule() is None:
        continue
    driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not driver:
        continue
    x0, y0 = centre(driver[0].getInst())
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            x1, y1 = centre(iterm.getInst())
            line(x0, y0, x1, y1, (30, 140, 60))

# worst paths: each line of the optional file lists a path's instances in order
if len(sys.argv) > 4 and sys.argv[4] != "-":
    for text in open(sys.argv[4]):
        insts = [block.findInst(name) for name in text.split()]
        points = [centre(inst) for inst in insts if inst is not None]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            line(x0, y0, x1, y1, (230, 120, 0))

# marked cells: a 3 x 3 pixel red mark at each one's centre
if len(sys.argv) > 5:
    marked = 0
    for text in open(sys.argv[5]):
        name = text.strip()
        inst = block.findInst(name) if name else None
        if inst is None:
            continue
        x, y = centre(inst)
        image[max(0, height - 2 - y):height + 1 - y, max(0, x - 1):x + 2] = (220, 20, 20)
        marked += 1
    print("marked", marked, "cells")

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(sys.argv[2], "wb").write(png)
print("wrote", sys.argv[2], width, height)
