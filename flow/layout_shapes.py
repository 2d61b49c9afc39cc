# ============================================================================
# layout_shapes.py : boxes of a database for the layout picture
# ============================================================================

import json
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {sys.argv[1]}")
block = design.getBlock()


def box(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


shapes = {"dbu": block.getDbUnitsPerMicron(), "die": box(block.getDieArea()), "core": box(block.getCoreArea())}
groups = {"macro": [], "flop": [], "tap": [], "cell": [], "pin": []}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        groups["macro"].append(box(inst.getBBox()))
    elif name.startswith(("SDF", "DFF")):
        groups["flop"].append(box(inst.getBBox()))
    elif name.startswith("TAPCELL"):
        groups["tap"].append(box(inst.getBBox()))
    else:
        groups["cell"].append(box(inst.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            groups["pin"].append(box(shape))
shapes.update(groups)
with open(sys.argv[2], "w") as handle:
    json.dump(shapes, handle)
