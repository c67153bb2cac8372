#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

# COLOURS
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
LOGIC = (120, 150, 120)
FLOP = (60, 100, 190)
CLOCK_GATE = (220, 40, 40)
BUFFER = (200, 160, 60)
SRAM = (70, 70, 70)
PARTITION = (170, 190, 220)
FENCE = (250, 210, 120)
PIN = (200, 0, 160)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def box(self, x1, y1, x2, y2, colour, outline=None):
        left, right = max(0, int(x1)), min(self.width - 1, max(int(x1), int(x2) - 1))
        top, bottom = max(0, int(self.height - y2)), min(self.height - 1, max(int(self.height - y2), int(self.height - y1) - 1))
        for row in range(top, bottom + 1):
            line = self.pixels[row]
            for column in range(left, right + 1):
                edge = outline and (row in (top, bottom) or column in (left, right))
                line[3 * column:3 * column + 3] = bytes(outline if edge else colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(line) for line in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def kind(master):
    name = master.getName()
    if master.isBlock():
        return SRAM if name.startswith("fakeram") else PARTITION
    if name.startswith(("SDF", "DFF")):
        return FLOP
    if name.startswith("ICG"):
        return CLOCK_GATE
    if name.startswith(("BUF", "HB")):
        return BUFFER
    if name.startswith(("TAP", "FILL", "DECAP")):
        return None
    return LOGIC


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells and macros of a database as a PNG.")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    canvas = Canvas(args.width, int(die.dy() * scale) + 1)

    def draw(box, colour, outline=None):
        canvas.box((box.xMin() - die.xMin()) * scale, (box.yMin() - die.yMin()) * scale,
                   (box.xMax() - die.xMin()) * scale, (box.yMax() - die.yMin()) * scale, colour, outline)

    draw(block.getCoreArea(), CORE)
    for region in block.getRegions():
        for box in region.getBoundaries():
            draw(box, FENCE)
    cells = sorted(block.getInsts(), key=lambda inst: inst.getMaster().getName().startswith("ICG"))
    for inst in cells:
        colour = kind(inst.getMaster())
        if colour is None or not inst.isPlaced():
            continue
        draw(inst.getBBox(), colour, (40, 40, 40) if inst.getMaster().isBlock() else None)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x = (box.xMin() + box.xMax()) / 2 - die.xMin()
                y = (box.yMin() + box.yMax()) / 2 - die.yMin()
                canvas.box(x * scale - 1, y * scale - 1, x * scale + 2, y * scale + 2, PIN)
    canvas.write(args.png)
    print(f"layout_picture: {args.png}, {canvas.width} x {canvas.height} pixels")


main()
