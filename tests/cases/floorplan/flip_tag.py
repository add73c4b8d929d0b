# ============================================================================
# flip_tag.py  Turns one tag macro away from its way, for the check
# ============================================================================

import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()

for inst in block.getInsts():
    if inst.getMaster().isBlock() and re.search(r"(^|[./])u_tag1[./]", inst.getName()):
        box = inst.getBBox()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(box.xMin(), box.yMin())
        inst.setPlacementStatus("FIRM")

odb.write_db(db, os.environ["RESULT"])
