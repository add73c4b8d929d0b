# ============================================================================
# place_image.py  Small PNG of cells, wires, macros and pins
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
    if inst.getMaster().getName().startswith("FILLER"):
        continue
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

# Signal wire length per pixel, on a routed database
wiring = [[0.0] * WIDTH for _ in range(height)]
if os.environ.get("WIRES") == "1":
    decoder = odb.dbWireDecoder()
    ends = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
            odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        previous = None
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in ends:
                previous = None
            elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                if previous is not None:
                    steps = max(1, int(max(abs(point[0] - previous[0]), abs(point[1] - previous[1])) * scale))
                    length = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) * scale / steps
                    for step in range(steps + 1):
                        x = int((previous[0] + (point[0] - previous[0]) * step / steps - die.xMin()) * scale)
                        y = int((previous[1] + (point[1] - previous[1]) * step / steps - die.yMin()) * scale)
                        if 0 <= x < WIDTH and 0 <= y < height:
                            wiring[y][x] += length
                previous = point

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
        elif wiring[y][x] > 0:
            # Wire length in pixel widths, saturating at twelve
            level = round(min(1.0, wiring[y][x] / 12) * 8) / 8
            row += bytes((int(255 - 35 * level), int(235 - 120 * level), int(200 - 190 * level)))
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
