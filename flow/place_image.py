# ============================================================================
# place_image.py  Small PNG of cell density, macros and pins
# ============================================================================

import os
import struct
import zlib

import odb

WIDTH = int(os.environ.get("IMAGE_WIDTH", "300"))

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1

# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------

# Cell area per pixel, in units of the pixel's own area
density = [[0.0] * WIDTH for _ in range(height)]
macros = [[False] * WIDTH for _ in range(height)]


def pixels(box):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    return x0, x1, y0, y1


pixel_area = (1 / scale) ** 2
for inst in block.getInsts():
    box = inst.getBBox()
    x0, x1, y0, y1 = pixels(box)
    if inst.getMaster().isBlock():
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                macros[y][x] = True
    else:
        share = box.getDX() * box.getDY() / pixel_area / ((x1 - x0 + 1) * (y1 - y0 + 1))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                density[y][x] += share

# Signal pins only, since the supply pins are the M9 straps over the whole die
pins = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        x0, x1, y0, y1 = pixels(pin.getBBox())
        pins.update((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

rows = []
for y in reversed(range(height)):
    row = bytearray([0])
    for x in range(WIDTH):
        if (x, y) in pins:
            row += bytes((200, 30, 30))
        elif macros[y][x]:
            row += bytes((90, 90, 90))
        else:
            level = round(min(1.0, density[y][x]) * 8) / 8
            row += bytes((int(255 - 213 * level), int(255 - 163 * level), int(255 - 101 * level)))
    rows.append(bytes(row))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


with open(os.environ["IMAGE"], "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    stream.write(chunk(b"IEND", b""))
