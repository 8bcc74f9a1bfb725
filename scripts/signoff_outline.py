import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--limit", type=float, help="um2 of the die's outline at most")
args = parser.parse_args()


def fail(message):
    print(f"OUTLINE FAIL: {message}")
    sys.exit(1)


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def corners(polygon):
    points = [(point.x(), point.y()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


# DATABASE
if not os.path.isfile(args.odb):
    fail(f"missing {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"no block in {args.odb}")
dbu = block.getDbUnitsPerMicron()
um2 = dbu * dbu

# OUTLINE
die = corners(block.getDieAreaPolygon())
core = corners(block.getCoreAreaPolygon())
if len(die) < 4 or len(core) < 4:
    fail(f"{args.odb} has no die or core outline")
for x0, y0, x1, y1 in ((*a, *b) for a, b in zip(die, die[1:] + die[:1])):
    if x0 != x1 and y0 != y1:
        fail(f"the die outline has an edge that is not upright or level, ({x0}, {y0}) to ({x1}, {y1})")
die_area = polygon_area(die) / um2
core_area = polygon_area(core) / um2
box = block.getDieArea()
box_area = box.dx() * box.dy() / um2
if die_area <= 0 or die_area > box_area + 1e-6:
    fail(f"the die outline reads {die_area:.1f} um2 against a bounding box of {box_area:.1f} um2")

# OWN UTILIZATION
# The top's own cells against its core outside the partitions, with fill and taps left out.
partition_area = 0.0
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / um2
    if master.isBlock():
        partition_area += inst.getBBox().getDX() * inst.getBBox().getDY() / um2
    elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") and not master.isFiller():
        cell_area += area
own_area = core_area - partition_area
if own_area <= 0:
    fail("the partitions cover the whole core")

print(f"die outline {len(die)} corners, {die_area:,.1f} um2; bounding box "
      f"{box.dx() / dbu:.3f} x {box.dy() / dbu:.3f} um, {box_area:,.1f} um2")
print(f"core {core_area:,.1f} um2, partitions {partition_area:,.1f} um2, the top's own "
      f"{own_area:,.1f} um2 holding {cell_area:,.1f} um2 of cells ({100 * cell_area / own_area:.1f}%)")
if args.limit is not None and die_area > args.limit:
    fail(f"{die_area:,.1f} um2 against at most {args.limit:,.1f} um2")
print("OUTLINE PASS" + (f": {die_area:,.1f} um2 against at most {args.limit:,.1f} um2" if args.limit else ""))
