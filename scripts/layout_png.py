# Draws a placed or routed database as a PNG: standard cells coloured by unit, macros in grey,
# spare clusters framed in magenta, the revision tie pairs in black and the clock gates of the
# SRAMs and of the table builder's banks framed in orange. Clock-tree buffers and clock gates
# are drawn as dark blue dots, leaf delay buffers as cyan dots, and each spare flop's clock
# pin is joined to the driver of its leaf net by a magenta line.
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
SPARE = (200, 0, 200)
REVISION = (0, 0, 0)
GATE = (255, 128, 0)
TREE = (0, 0, 150)
DELAY = (0, 190, 190)
NEW_GATES = (".u_clock_gate.u_icg", "u_table_builder.u_coef_gate.", "u_table_builder.u_hold_gate.")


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
    fill_area(box.xMin(), box.yMin(), box.xMax(), box.yMax(), rgb, frame)


def fill_area(left, bottom, right, top, rgb, frame=False, outline=None):
    x0 = int((left - die.xMin()) * scale)
    x1 = max(x0 + 1, int((right - die.xMin()) * scale))
    y0 = int((die.yMax() - top) * scale)
    y1 = max(y0 + 1, int((die.yMax() - bottom) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        for x in range(max(0, x0), min(width, x1)):
            edge = (frame or outline) and (y in (y0, y0 + 1, y1 - 2, y1 - 1) or x in (x0, x0 + 1, x1 - 2, x1 - 1))
            if outline:
                if edge:
                    row[3 * x:3 * x + 3] = outline
            else:
                row[3 * x:3 * x + 3] = (0, 0, 0) if edge else rgb


# Frames of cell groups, widened by a micron so that a cluster of a few microns shows
def frame_groups(groups, rgb):
    margin = block.getDbUnitsPerMicron()
    for boxes in groups.values():
        fill_area(min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                  max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin,
                  None, outline=rgb)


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

# SPARE CLUSTERS, REVISION PAIRS AND CLOCK GATES
clusters = {}
pairs = {}
gates = {}
for inst in block.getInsts():
    name = inst.getName()
    if any(part in name for part in NEW_GATES):
        gates[name] = [inst.getBBox()]
    elif name.startswith("spare_"):
        clusters.setdefault(name.split("_")[1], []).append(inst.getBBox())
    elif ".u_revision." in name:
        pairs.setdefault(name.rsplit(".", 1)[0], []).append(inst.getBBox())
# CLOCK TREE: buffers, gates and leaf delay buffers as dots of at least 3 pixels, and the
# spare flops' leaf connections as lines
def dot(inst, rgb):
    box = inst.getBBox()
    x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
    y = int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)
    for yy in range(max(0, y - 1), min(height, y + 2)):
        for xx in range(max(0, x - 1), min(width, x + 2)):
            pixels[yy][3 * xx:3 * xx + 3] = rgb


def centre(inst):
    box = inst.getBBox()
    return (int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale),
            int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale))


def line(start, end, rgb):
    (x0, y0), (x1, y1) = start, end
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for i in range(steps + 1):
        x = x0 + (x1 - x0) * i // steps
        y = y0 + (y1 - y0) * i // steps
        if 0 <= x < width and 0 <= y < height:
            pixels[y][3 * x:3 * x + 3] = rgb


for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster().getName()
    if name.startswith("clkbuf_delay_"):
        dot(inst, DELAY)
    elif name.startswith(("clkbuf_", "delaybuf_")) or master.startswith("ICG"):
        dot(inst, TREE)
    elif name.startswith("spare_") and inst.findITerm("CLK") is not None:
        net = inst.findITerm("CLK").getNet()
        driver = None if net is None else net.getFirstDriverInst() if hasattr(net, "getFirstDriverInst") else None
        if driver is not None:
            line(centre(inst), centre(driver), SPARE)
frame_groups(clusters, SPARE)
frame_groups(pairs, REVISION)
frame_groups(gates, GATE)
for x in range(width):
    pixels[0][3 * x:3 * x + 3] = (0, 0, 0)
    pixels[height - 1][3 * x:3 * x + 3] = (0, 0, 0)
for y in range(height):
    pixels[y][0:3] = (0, 0, 0)
    pixels[y][3 * width - 3:3 * width] = (0, 0, 0)
write_png(sys.argv[2], width, height, pixels)
