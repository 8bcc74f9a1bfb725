# BLOCK SUPPLY VIAS
# A hardened block brings its supply pins on M6, and the top's M7 straps run over it. pdngen's
# macro grid joined the two only where an M7 strap reached past a block's edge, which left
# u_tile0 with no via at all and 19% of static drop. Every crossing of a top M7 strap with a
# block's M6 pin of the same net gets the core grid's own M6 to M7 via here, whose cut pitch
# the deck accepts.
import os
import sys

import odb

level = os.environ["LEVEL"]
level_dir = os.path.join(os.environ["BUILD"], level)
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(level_dir, "3_pdn.odb"))
block = db.getChip().getBlock()

blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getType() == "BLOCK"]
errors = 0
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    straps = []
    via = None
    swire = None
    for wire in net.getSWires():
        swire = swire or wire
        for box in wire.getWires():
            if box.isVia():
                block_via = box.getBlockVia()
                if block_via and block_via.getName().startswith("via6_7_544_288_"):
                    via = block_via
            elif box.getTechLayer().getName() == "M7":
                straps.append(box)
    if via is None or not straps:
        print(f"ERROR: {net_name} has no M7 straps or no M6 to M7 via of the core grid")
        errors += 1
        continue
    via_box = via.getBBox()
    half_width = (via_box.xMax() - via_box.xMin()) // 2
    half_height = (via_box.yMax() - via_box.yMin()) // 2
    for inst in blocks:
        added = 0
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                continue
            for layer, pin in iterm.getGeometries():
                if layer.getName() != "M6" or pin.dy() != 2 * half_height:
                    continue
                for strap in straps:
                    if strap.xMax() - strap.xMin() != 2 * half_width:
                        continue
                    x = (strap.xMin() + strap.xMax()) // 2
                    y = (pin.yMin() + pin.yMax()) // 2
                    if pin.xMin() <= x - half_width and x + half_width <= pin.xMax() \
                            and strap.yMin() <= y - half_height and y + half_height <= strap.yMax():
                        odb.dbSBox_create(swire, via, x, y, "STRIPE")
                        added += 1
        print(f"{inst.getName()} {net_name}: {added} vias from M7 to its M6 pins")
        if added == 0:
            print(f"ERROR: {inst.getName()} has no via on {net_name}")
            errors += 1

if errors:
    sys.exit(1)
odb.write_db(db, os.path.join(level_dir, "3_pdn.odb"))
