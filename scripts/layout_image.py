# Layout picture of a placed level
#
# Run as: openroad -python -no_splash scripts/layout_image.py DATABASE PICTURE [WIDTH]

import struct
import sys
import zlib

import odb

COLORS = {
    "cells": (190, 190, 190),
    "flops": (224, 140, 40),
    "macros": (40, 80, 160),
    "partitions": (120, 150, 200),
    "edge": (0, 0, 0),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_image.py DATABASE PICTURE [WIDTH]")
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

    # Read the placed database
    print(f"layout image: reading {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, color):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            start = (y * width + max(0, x0)) * 3
            pixels[start:start + (min(width, x1) - max(0, x0)) * 3] = bytes(color) * (min(width, x1) - max(0, x0))

    # Draw cells first, then scan flops, then macros
    counts = {"cells": 0, "flops": 0, "macros": 0, "partitions": 0}
    layers = {"cells": [], "flops": [], "macros": [], "partitions": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            kind = "partitions" if name == "dcmp_chan" else "macros"
        elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif name.startswith("SDFH"):
            kind = "flops"
        else:
            kind = "cells"
        layers[kind].append(inst.getBBox())
        counts[kind] += 1
    for kind in ("cells", "flops", "partitions", "macros"):
        for box in layers[kind]:
            fill(box, COLORS[kind])

    # Frame the die
    for x in range(width):
        for y in (0, height - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(COLORS["edge"])
    for y in range(height):
        for x in (0, width - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(COLORS["edge"])

    write_png(picture, width, height, pixels)
    print("layout image: %(macros)d macros, %(partitions)d partitions, %(flops)d scan flops, %(cells)d other cells" % counts)
    print(f"layout image: wrote {picture} ({width} x {height})")


main()
