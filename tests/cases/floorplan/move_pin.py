# ============================================================================
# move_pin.py  Moves drain_valid to the east edge, for the check
# ============================================================================

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
die = block.getDieArea()

bterm = block.findBTerm("drain_valid")
old_pin = bterm.getBPins()[0]
box = old_pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
odb.dbBPin.destroy(old_pin)

# The pin keeps its shape and height and touches the east edge instead
pin = odb.dbBPin.create(bterm)
pin.setPlacementStatus("PLACED")
odb.dbBox.create(pin, layer, die.xMax() - width, box.yMin(), die.xMax(), box.yMin() + height)

odb.write_db(db, os.environ["RESULT"])
