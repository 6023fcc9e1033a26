# Draws a placed or routed database as a PNG: standard cells coloured by unit, macros in grey.
# Usage: openroad -python -exit scripts/layout_png.py DATABASE.odb OUT.png [WIDTH_PIXELS]
import struct
import sys
import zlib

import odb

UNITS = [
    ("u_learning.gen_lane", (214, 96, 77)),
    ("u_learning.u_solver", (178, 24, 43)),
    ("u_learning.u_blend", (178, 24, 43)),
    ("u_learning.u_sweep", (244, 165, 130)),
    ("u_learning.u_basis", (253, 219, 199)),
    ("u_learning", (244, 165, 130)),
    ("u_actuator", (33, 102, 172)),
    ("u_table_banks", (67, 147, 195)),
    ("u_table_builder", (146, 197, 222)),
    ("u_scheduler", (90, 174, 97)),
    ("u_regs", (27, 120, 55)),
    ("u_apb", (27, 120, 55)),
]
OTHER = (200, 200, 200)
MACRO = (90, 90, 90)


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[255] * (3 * width) for _ in range(height)]


def fill(box, rgb, frame=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        for x in range(max(0, x0), min(width, x1)):
            edge = frame and (y in (y0, y1 - 1) or x in (x0, x1 - 1))
            row[3 * x:3 * x + 3] = (0, 0, 0) if edge else rgb


# CELLS, THEN MACROS ON TOP
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"):
        fill(inst.getBBox(), colour(inst.getName()))
for inst in macros:
    fill(inst.getBBox(), MACRO, frame=True)
for x in range(width):
    pixels[0][3 * x:3 * x + 3] = (0, 0, 0)
    pixels[height - 1][3 * x:3 * x + 3] = (0, 0, 0)
for y in range(height):
    pixels[y][0:3] = (0, 0, 0)
    pixels[y][3 * width - 3:3 * width] = (0, 0, 0)
write_png(sys.argv[2], width, height, pixels)
