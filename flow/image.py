import os
import struct
import zlib

import odb

WIDTH = 900
MACRO = (150, 150, 160)
HALO = (215, 215, 225)
LOGIC = (70, 110, 190)
FLOP = (220, 120, 40)
TAP = (200, 200, 200)
PIN = (200, 20, 20)
OUTLINE = (0, 0, 0)

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["STAGE_IN"])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = (WIDTH - 20) / die.dx()
height = int(die.dy() * scale) + 20
pixels = [bytearray([255, 255, 255] * WIDTH) for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die.xMin()) * scale) + 10)
    right = min(WIDTH - 1, int((x1 - die.xMin()) * scale) + 10)
    top = min(height - 1, height - 11 - int((y1 - die.yMin()) * scale))
    bottom = max(0, height - 11 - int((y0 - die.yMin()) * scale))
    for row in range(top, bottom + 1):
        pixels[row][3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)


def frame(x0, y0, x1, y1, colour):
    fill(x0, y0, x1, y0, colour)
    fill(x0, y1, x1, y1, colour)
    fill(x0, y0, x0, y1, colour)
    fill(x1, y0, x1, y1, colour)


# macros with their halos, then cells, then pins
instances = block.getInsts()
for inst in instances:
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        halo = inst.getHalo()
        if halo is not None:
            fill(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax(), HALO)
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
        frame(box.xMin(), box.yMin(), box.xMax(), box.yMax(), OUTLINE)
for inst in instances:
    master = inst.getMaster()
    if master.isBlock():
        continue
    box = inst.getBBox()
    if master.getType() != "CORE":
        colour = TAP
    elif master.getName().startswith("SDFH"):
        colour = FLOP
    else:
        colour = LOGIC
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        fill(box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300, PIN)
frame(die.xMin(), die.yMin(), die.xMax(), die.yMax(), OUTLINE)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(os.environ["IMAGE"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
