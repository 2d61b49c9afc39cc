# ============================================================================
# sample_bus_report.py : where the sample bus wires went
# ============================================================================

import re
import sys

import odb
from openroad import Design, Tech

# The M6 band holds the bus pins from the core's bottom edge to about 26 um.
BAND_UM = 27.0
REPEATER = re.compile(r"^(BUF|INV)")

if len(sys.argv) != 3:
    sys.exit("usage: sample_bus_report.py DATABASE REPORT")
database, report = sys.argv[1:]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
band_top = block.getCoreArea().yMin() + int(BAND_UM * dbu)

# ----------------------------------------------------------------------------
# Nets from the west stage to the east stage
# ----------------------------------------------------------------------------
pending = []
for inst in block.getInsts():
    if "sample_west" in inst.getName():
        pending += [iterm.getNet() for iterm in inst.getITerms()
                    if iterm.isOutputSignal() and iterm.getNet() is not None]
if not pending:
    sys.exit("sample_bus_report: no west-stage register found")

nets = {}
while pending:
    net = pending.pop()
    if net.getName() in nets:
        continue
    nets[net.getName()] = net
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or "sample_east" in inst.getName():
            continue
        if REPEATER.match(inst.getMaster().getName()):
            pending += [output.getNet() for output in inst.getITerms()
                        if output.isOutputSignal() and output.getNet() is not None]


# ----------------------------------------------------------------------------
# Shapes: routed wires, or global-route guides before that
# ----------------------------------------------------------------------------
def wire_segments(net):
    wire = net.getWire()
    if wire is None:
        return None
    segments = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            if shape.shape.isVia():
                continue
            segments.append((shape.shape.getTechLayer().getName(), odb.Rect(shape.shape.getBox())))
    return segments


def guide_segments(net):
    return [(guide.getLayer().getName(), guide.getBox()) for guide in net.getGuides()]


lengths = {}
in_band = 0.0
total = 0.0
source = None
unrouted = 0
for net in nets.values():
    segments = wire_segments(net)
    if segments is not None:
        source = source or "routed wires"
    else:
        segments = guide_segments(net)
        if segments:
            source = source or "global-route guides"
        else:
            unrouted += 1
            continue
    for layer, box in segments:
        run = (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / dbu
        lengths[layer] = lengths.get(layer, 0.0) + run
        total += run
        if layer == "M6" and box.yMax() <= band_top:
            in_band += run

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
with open(report, "w") as handle:
    handle.write(f"sample bus: {len(nets)} nets from the west stage to the east stage, "
                 f"from {source or 'nothing'}, {unrouted} without shapes\n")
    handle.write(f"{'layer':<6} {'length (um)':>12}\n")
    for layer in sorted(lengths):
        handle.write(f"{layer:<6} {lengths[layer]:12.1f}\n")
    handle.write(f"{'total':<6} {total:12.1f}\n")
    share = 100.0 * in_band / total if total else 0.0
    handle.write(f"M6 below {band_top / dbu:.1f} um: {in_band:.1f} um, {share:.1f}% of the total\n")
print(open(report).read(), end="")
if unrouted:
    sys.exit(f"sample_bus_report: {unrouted} nets have neither wires nor guides")
