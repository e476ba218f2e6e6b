# PNG of a placed database with its spare clusters: openroad -python -exit scripts/spare_picture.py DB OUT.png
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

SCALE = 2  # pixels per um
BACKGROUND = (255, 255, 255)
MACRO = (150, 150, 150)
CELL = (150, 200, 120)
SPARE = (220, 20, 20)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * SCALE) + 1
height = int(die.dy() / dbu * SCALE) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = BACKGROUND
counts = numpy.zeros((height, width), dtype=numpy.float32)


def pixels(box, grow=0):
    x0 = int((box.xMin() - die.xMin()) / dbu * SCALE) - grow
    x1 = int((box.xMax() - die.xMin()) / dbu * SCALE) + 1 + grow
    y0 = int((box.yMin() - die.yMin()) / dbu * SCALE) - grow
    y1 = int((box.yMax() - die.yMin()) / dbu * SCALE) + 1 + grow
    return max(0, x0), min(width, x1), max(0, y0), min(height, y1)


# cells as a density, macros flat, spares on top and widened so that each cluster shows
spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        continue
    if master.isBlock():
        x0, x1, y0, y1 = pixels(inst.getBBox())
        image[y0:y1, x0:x1] = MACRO
    elif inst.getName().startswith("spare_"):
        spares.append(inst)
    elif master.getType().startswith("CORE"):
        box = inst.getBBox()
        x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) / dbu * SCALE)
        y = int(((box.yMin() + box.yMax()) / 2 - die.yMin()) / dbu * SCALE)
        if 0 <= x < width and 0 <= y < height:
            counts[y, x] += master.getWidth() * master.getHeight() / dbu / dbu
occupied = numpy.clip(counts * SCALE * SCALE, 0.0, 1.0)[..., None]
cell_pixels = counts > 0
blend = (numpy.array(BACKGROUND) * (1 - occupied) + numpy.array(CELL) * occupied).astype(numpy.uint8)
image[cell_pixels] = blend[cell_pixels]
for inst in spares:
    x0, x1, y0, y1 = pixels(inst.getBBox(), grow=1)
    image[y0:y1, x0:x1] = SPARE

# PNG, north up
write_png(image, sys.argv[2])
print(f"spare_picture: {len(spares)} spares, {width} x {height} px, {sys.argv[2]}")
