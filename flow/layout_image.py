# usage: ODB=placed.odb IMAGE=out.png WIDTH=pixels [CONGESTION=report] openroad -python -exit flow/layout_image.py
# Standard-cell density in blue, macros in orange, ports in red, on a white die. With a global router's
# congestion report, each overflowing gcell is drawn on top, darker red for more overflow.
import re
import os
import struct
import zlib

import odb

database = odb.read_db(odb.dbDatabase.create(), os.environ["ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(os.environ.get("WIDTH", "1600"))
scale = width / die.dx()
height = max(1, round(die.dy() * scale))

# cell area per bin of 2 um
bin_size = 2.0 * block.getDbUnitsPerMicron()
columns = int(die.dx() / bin_size) + 1
rows = int(die.dy() / bin_size) + 1
density = [[0.0] * columns for _ in range(rows)]
macros = []
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        macros.append(box)
        continue
    column = int((box.xMin() + box.xMax()) / 2 / bin_size)
    row = int((box.yMin() + box.yMax()) / 2 / bin_size)
    density[row][column] += box.getDX() * box.getDY() / bin_size ** 2

image = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        fill = min(1.0, density[int(row / scale / bin_size)][int(column / scale / bin_size)])
        if fill > 0:
            image[row][column] = (int(255 - 200 * fill), int(255 - 140 * fill), 255 - int(40 * fill))
for box in macros:
    for row in range(int(box.yMin() * scale), min(height, int(box.yMax() * scale))):
        for column in range(int(box.xMin() * scale), min(width, int(box.xMax() * scale))):
            edge = row in (int(box.yMin() * scale), int(box.yMax() * scale) - 1) or \
                column in (int(box.xMin() * scale), int(box.xMax() * scale) - 1)
            image[row][column] = (140, 80, 20) if edge else (235, 170, 90)
if "CONGESTION" in os.environ:
    microns = block.getDbUnitsPerMicron() * scale
    report = open(os.environ["CONGESTION"]).read()
    pattern = r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for match in re.finditer(pattern, report):
        overflow = int(match.group(1))
        x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
        shade = min(1.0, overflow / 10.0)
        colour = (int(255 - 75 * shade), int(120 - 120 * shade), int(120 - 120 * shade))
        for row in range(int(y0 * microns), min(height, int(y1 * microns) + 1)):
            for column in range(int(x0 * microns), min(width, int(x1 * microns) + 1)):
                image[row][column] = colour
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            column = min(width - 1, int((box.xMin() + box.xMax()) / 2 * scale))
            row = min(height - 1, int((box.yMin() + box.yMax()) / 2 * scale))
            image[row][column] = (200, 0, 0)
for row in range(height):
    image[row][0] = image[row][width - 1] = (0, 0, 0)
for column in range(width):
    image[0][column] = image[height - 1][column] = (0, 0, 0)

# png, rows from the top
raw = b"".join(b"\x00" + bytes(value for pixel in image[row] for value in pixel) for row in reversed(range(height)))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["IMAGE"], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
