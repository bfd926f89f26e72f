# =============================================================================
# image_place.py : placement picture of crw by unit
# =============================================================================

import os
import re
import struct
import zlib

import odb
from openroad import Tech

# Unit colours, macros grey, keep-out red outline
COLOURS = {
    "u_in":     (0, 190, 220),
    "u_fifo":   (200, 0, 200),
    "u_span":   (0, 170, 0),
    "u_lane":   (60, 90, 255),
    "u_zstore": (255, 150, 0),
    "u_out":    (230, 220, 0),
    "u_bist":   (230, 40, 40),
    "u_ring":   (150, 150, 150),
}
OTHER  = (90, 90, 90)
MACRO  = (200, 200, 200)
WIDTH  = 1200

tech = Tech()
db = odb.read_db(tech.getDB(), os.environ["CRW_ODB"])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\x10" * (WIDTH * height * 3))


def fill(box, colour, outline=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if outline and x0 < x < x1 and y0 < y < y1:
                continue
            offset = (y * WIDTH + x) * 3
            pixels[offset:offset + 3] = bytes(colour)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), MACRO)
        continue
    if master.getType() != "CORE":
        continue
    unit = re.search(r"(?:^|[./])(u_[a-z]+)", inst.getName())
    fill(inst.getBBox(), COLOURS.get(unit.group(1) if unit else "", OTHER))

for blockage in block.getBlockages():
    fill(blockage.getBBox(), (255, 0, 0), outline=True)

# PNG with one filter byte in front of each row
rows = b"".join(b"\x00" + bytes(pixels[y * WIDTH * 3:(y + 1) * WIDTH * 3]) for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


with open(os.environ["CRW_IMAGE"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    image.write(chunk(b"IEND", b""))
print("Wrote", os.environ["CRW_IMAGE"])
