#!/usr/bin/env -S openroad -python -no_splash -exit
# =============================================================================
# spare_picture.py : map of a level's spare clusters
# =============================================================================
"""Usage: openroad -python -no_splash -exit scripts/spare_picture.py LEVEL DATABASE OUT.png

Macros grey, logic cells dark blue, spares red, in a PNG about 1,200 pixels
on its longer side.
"""

import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from level_db import load, spare_prefix  # noqa: E402

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (190, 190, 190)
CELL = (60, 80, 150)
SPARE = (230, 20, 20)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    level, database, out = sys.argv[1:]
    block = load(database, level)
    prefix = spare_prefix()
    die = block.getDieArea()
    scale = 1200.0 / max(die.dx(), die.dy())
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, grow=0):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale) + grow)
        y0 = max(0, int((die.yMax() - box.yMax()) * scale) - grow)
        y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale) + grow)
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    spares = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif not master.isFiller() and not inst.getName().startswith(prefix):
            fill(inst.getBBox(), CELL)
    for inst in block.getInsts():
        if inst.getName().startswith(prefix):
            fill(inst.getBBox(), SPARE, grow=1)
            spares += 1
    if not spares:
        sys.exit(f"spare_picture: no cell of {database} starts with {prefix}")
    for x in range(width):
        for y in (0, height - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(OUTLINE)
    for y in range(height):
        for x in (0, width - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(OUTLINE)
    write_png(out, width, height, pixels)
    print(f"spare_picture: {spares} spares of {level} drawn in {out} ({width} x {height})")


main()
