# Scratch reading S39: M6 tracks in the sample bus's band; run as openroad -python -no_splash band_tracks.py final.odb
import sys, odb
from openroad import Design, Tech
tech = Tech(); d = Design(tech); d.readDb(sys.argv[1]); b = d.getBlock(); dbu = b.getDbUnitsPerMicron()
core = b.getCoreArea(); top = core.yMin() + int(27.0 * dbu)
for g in b.getTrackGrids():
    if g.getTechLayer().getName() == "M6":
        o, n, st = g.getGridPatternY(0)
ys = [o + i * st for i in range(n) if core.yMin() <= o + i * st <= top]
m6 = tech.getDB().getTech().findLayer("M6")
w = m6.getWidth() // 2 + m6.getSpacing()
pads = []
for net in b.getNets():
    if not net.isSpecial(): continue
    for sw in net.getSWires():
        for sb in sw.getWires():
            if sb.isVia():
                v = sb.getTechVia() or sb.getBlockVia()
                if "M6" in (v.getBottomLayer().getName(), v.getTopLayer().getName()):
                    pads.append((sb.yMin(), sb.yMax()))
            elif sb.getTechLayer().getName() == "M6":
                pads.append((sb.yMin(), sb.yMax()))
blocked = sum(1 for y in ys if any(lo - w < y < hi + w for lo, hi in pads))
print("M6 tracks in band", len(ys), "crossing a supply pad somewhere", blocked, "free along the whole width", len(ys) - blocked, "band top", top / dbu)
