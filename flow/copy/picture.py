# Picture of a copy database, cells coloured by unit.
# Run: openroad -python -exit flow/copy/picture.py DATABASE PICTURE.png
import struct
import sys
import zlib

import numpy
import odb

PIXELS_PER_UM = 4

UNIT_COLOURS = {
    "u_cmd": (220, 60, 60),
    "u_datapath": (70, 110, 230),
    "u_frontend": (60, 190, 70),
    "u_config": (170, 80, 220),
}
TREE_COLOUR = (240, 240, 240)
HOLD_COLOUR = (240, 140, 30)
OTHER_COLOUR = (120, 120, 120)
PIN_COLOUR = (230, 210, 50)
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def colour_of(name):
    if name.startswith(("clkbuf", "clkload")):
        return TREE_COLOUR
    if name.startswith("hold"):
        return HOLD_COLOUR
    return UNIT_COLOURS.get(name.replace("\\", "").split("/")[0], OTHER_COLOUR)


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
die = block.getDieArea()
scale = PIXELS_PER_UM / block.getDbUnitsPerMicron()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    y0 = int((box.yMin() - die.yMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    return slice(y0, y1), slice(x0, x1)


# CELLS
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(SKIPPED):
        continue
    image[pixels(inst.getBBox())] = colour_of(inst.getName())

# PINS
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        rows, columns = pixels(bpin.getBBox())
        image[max(0, rows.start - 2):rows.stop, columns] = PIN_COLOUR

write_png(picture_path, image[::-1].copy())
print(f"{picture_path}: {width} x {height} pixels")
