# Picture of a top database after its tree: cells coloured by unit, hold
# buffers white, the copies and macros grey, and the overflowed gcells of a
# global-route congestion report in red.
# Run: openroad -python -exit flow/top_picture.py DATABASE CONGESTION.rpt PICTURE.png
import re
import struct
import sys
import zlib

import numpy
import odb

PIXELS_PER_UM = 3

UNIT_COLOURS = {
    "u_fault": (60, 190, 70),
    "u_wbuf": (240, 170, 60),
    "u_axi": (230, 220, 60),
    "u_regs": (170, 80, 220),
    "u_dfi_out": (60, 200, 220),
    "u_deskew": (60, 200, 220),
    "u_lane": (230, 110, 180),
}
BLOCK_COLOUR = (110, 110, 110)
TREE_COLOUR = (140, 140, 60)
HOLD_COLOUR = (255, 255, 255)
OTHER_COLOUR = (90, 120, 200)
OVERFLOW_COLOUR = (255, 0, 0)
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def colour_of(inst):
    name = inst.getName().replace("\\", "")
    if inst.getMaster().isBlock():
        return BLOCK_COLOUR
    if name.split("/")[-1].startswith("hold"):
        return HOLD_COLOUR
    if name.startswith(("clkbuf", "clkload", "clock_", "macro_clock", "copy_clock")):
        return TREE_COLOUR
    for prefix, colour in UNIT_COLOURS.items():
        if name.startswith(prefix):
            return colour
    return OTHER_COLOUR


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


database_path, report_path, picture_path = sys.argv[-3], sys.argv[-2], sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
scale = PIXELS_PER_UM / dbu
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def pixels(x_min, y_min, x_max, y_max):
    x0 = int((x_min - die.xMin()) * scale)
    y0 = int((y_min - die.yMin()) * scale)
    x1 = max(x0 + 1, int((x_max - die.xMin()) * scale))
    y1 = max(y0 + 1, int((y_max - die.yMin()) * scale))
    return slice(y0, y1), slice(x0, x1)


# CELLS
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(SKIPPED):
        continue
    box = inst.getBBox()
    image[pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())] = colour_of(inst)

# OVERFLOW
# Each entry of the report is one gcell; it is drawn at least 3 um wide so
# that single cells show.
entries = 0
pattern = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)")
with open(report_path) as report:
    for line in report:
        match = pattern.search(line)
        if not match:
            continue
        x0, y0, x1, y1 = (float(value) * dbu for value in match.groups())
        pad = max(0, (3 * dbu - (x1 - x0)) / 2)
        image[pixels(x0 - pad, y0 - pad, x1 + pad, y1 + pad)] = OVERFLOW_COLOUR
        entries += 1
if entries == 0:
    sys.exit(f"{report_path}: no overflow entry read")

write_png(picture_path, image[::-1].copy())
print(f"{picture_path}: {width} x {height} pixels, {entries} overflow entries")
