# Placement picture of a database, cells coloured by unit.
# Run: openroad -python -exit scripts/placement_picture.py DATABASE PICTURE.png
import struct
import sys
import zlib

import numpy
import odb

PIXELS_PER_UM = 3

UNIT_COLOURS = {
    "u_copy_a": (220, 60, 60),
    "u_copy_b": (70, 110, 230),
    "u_fault": (60, 190, 70),
    "u_regs": (170, 80, 220),
    "u_axi": (230, 210, 50),
    "u_wbuf": (240, 140, 30),
    "u_dfi_out": (40, 200, 200),
    "u_deskew": (240, 240, 240),
}
LANE_COLOUR = (240, 110, 180)
OTHER_COLOUR = (120, 120, 120)
MACRO_COLOUR = (90, 90, 90)
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def colour_of(name):
    unit = name.split("/")[0]
    if unit in UNIT_COLOURS:
        return UNIT_COLOURS[unit]
    if unit.startswith("u_lane_"):
        return LANE_COLOUR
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


database_path, picture_path = sys.argv[-2], sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units_per_um = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = PIXELS_PER_UM / units_per_um
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

# MACROS FIRST, CELLS ON TOP
instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
for inst in instances:
    master = inst.getMaster()
    if master.getName().startswith(SKIPPED):
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    image[y0:y1, x0:x1] = MACRO_COLOUR if master.isBlock() else colour_of(inst.getName())

# CORE OUTLINE
core = block.getCoreArea()
cx0 = int((core.xMin() - die.xMin()) * scale)
cx1 = int((core.xMax() - die.xMin()) * scale)
cy0 = int((core.yMin() - die.yMin()) * scale)
cy1 = int((core.yMax() - die.yMin()) * scale)
image[cy0, cx0:cx1] = 255
image[cy1, cx0:cx1] = 255
image[cy0:cy1, cx0] = 255
image[cy0:cy1, cx1] = 255

write_png(picture_path, image[::-1].copy())
print(f"{picture_path}: {width} x {height} pixels")
