# PNG of the spares that a metal-only ECO used and their routed wires, over the cells around them:
# openroad -python -exit scripts/metal_picture.py DB USED_SPARES.tsv OUT.png
import struct
import sys
import zlib

import numpy
import odb

SCALE = 6  # pixels per um
MARGIN_UM = 12
BACKGROUND = (255, 255, 255)
MACRO = (150, 150, 150)
CELL = (170, 210, 150)
FREE_SPARE = (245, 170, 170)
USED_SPARE = (200, 0, 0)
LAYERS = {"M1": (120, 120, 120), "M2": (30, 90, 220), "M3": (0, 160, 160), "M4": (230, 140, 0),
          "M5": (150, 40, 190), "M6": (90, 60, 20), "M7": (0, 0, 0)}

database, used_list, output = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

with open(used_list) as listing:
    used = [line.split("\t")[0] for line in listing.read().splitlines()[1:] if line.strip()]
if not used:
    sys.exit(f"metal_picture: no used spare in {used_list}")

# nets of the used spares, the clock leaf left out, since it spans the whole leaf
nets = {}
for name in used:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"metal_picture: no instance {name} in {database}")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() == "CLK":
            continue
        nets[net.getName()] = net

shapes = []
for net in nets.values():
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            layer = box.getTechLayer()
            if layer is not None and not box.isVia():
                shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# window around the used spares and their wires
xs = [block.findInst(name).getBBox().xMin() for name in used] + [s[1] for s in shapes]
xs += [block.findInst(name).getBBox().xMax() for name in used] + [s[3] for s in shapes]
ys = [block.findInst(name).getBBox().yMin() for name in used] + [s[2] for s in shapes]
ys += [block.findInst(name).getBBox().yMax() for name in used] + [s[4] for s in shapes]
left = min(xs) - MARGIN_UM * dbu
bottom = min(ys) - MARGIN_UM * dbu
width = int((max(xs) - left) / dbu * SCALE) + MARGIN_UM * SCALE
height = int((max(ys) - bottom) / dbu * SCALE) + MARGIN_UM * SCALE
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = BACKGROUND


def pixels(x_min, y_min, x_max, y_max, grow=0):
    x0 = int((x_min - left) / dbu * SCALE) - grow
    x1 = int((x_max - left) / dbu * SCALE) + 1 + grow
    y0 = int((y_min - bottom) / dbu * SCALE) - grow
    y1 = int((y_max - bottom) / dbu * SCALE) + 1 + grow
    return max(0, x0), min(width, x1), max(0, y0), min(height, y1)


for inst in block.getInsts():
    box = inst.getBBox()
    x0, x1, y0, y1 = pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if x0 >= x1 or y0 >= y1:
        continue
    master = inst.getMaster()
    if master.isBlock():
        image[y0:y1, x0:x1] = MACRO
    elif inst.getName().startswith("spare_"):
        x0, x1, y0, y1 = pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax(), grow=1)
        image[y0:y1, x0:x1] = FREE_SPARE
    elif master.getType() == "CORE" and not master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        image[y0:y1, x0:x1] = CELL
for layer, x_min, y_min, x_max, y_max in sorted(shapes):
    x0, x1, y0, y1 = pixels(x_min, y_min, x_max, y_max, grow=1)
    image[y0:y1, x0:x1] = LAYERS.get(layer, (0, 0, 0))

# A cell row is 0.27 um high, so the used spares are drawn widened and last.
for name in used:
    box = block.findInst(name).getBBox()
    x0, x1, y0, y1 = pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax(), grow=3)
    image[y0:y1, x0:x1] = USED_SPARE

# PNG, north up
rows = numpy.flipud(image)
raw = b"".join(b"\x00" + row.tobytes() for row in rows)
chunks = []
for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                   (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
    chunks.append(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
with open(output, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + b"".join(chunks))
print(f"metal_picture: {len(used)} used spares, {len(nets)} nets, {len(shapes)} wire shapes, "
      f"window x {left / dbu:.1f} to {(left + width / SCALE * dbu) / dbu:.1f} um, "
      f"y {bottom / dbu:.1f} to {(bottom + height / SCALE * dbu) / dbu:.1f} um, {width} x {height} px, {output}")
