# Scratch reading S39 (not a flow stage): where the sample bus's wire outside its M6 band lies.
# It runs the net traversal of flow/sample_bus_report.py (everything before its report) and then
# maps the wire in place of the report. Run from the project's root as
#   openroad -python -no_splash runs/s39/sample_bus_map.py build/flow/final.odb
import sys
from pathlib import Path

source = (Path(__file__).resolve().parents[2] / "flow" / "sample_bus_report.py").read_text()
source = source[:source.index("# ----------------------------------------------------------------------------\n# Report")]
source = source.replace("if len(sys.argv) != 3:", "if len(sys.argv) != 2:").replace(
    "database, report = sys.argv[1:]", "database = sys.argv[1]")
exec(compile(source, "sample_bus_report.py", "exec"))

from collections import defaultdict
bins = defaultdict(float); access = defaultdict(float); rows = defaultdict(float)
reach = int(1.0 * dbu)
for net in nets.values():
    pins = [it.getBBox() for it in net.getITerms()] + [b for bt in net.getBTerms() for bp in bt.getBPins() for b in bp.getBoxes()]
    for layer, box in wire_segments(net):
        run = (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / dbu
        if layer == "M6" and box.yMax() <= band_top:
            continue
        near = any(box.xMin() <= p.xMax() + reach and p.xMin() - reach <= box.xMax() and box.yMin() <= p.yMax() + reach and p.yMin() - reach <= box.yMax() for p in pins)
        key = "M6 above" if layer == "M6" else layer
        if near:
            access[key] += run
        else:
            bins[(key, int(box.xMin() / dbu // 20) * 20)] += run
            rows[(key, "y<29" if box.yMax() <= band_top else "y>29")] += run
print("near a pin (1 um):", {k: round(v) for k, v in sorted(access.items())})
print("away from pins, by layer and band:", {k: round(v) for k, v in sorted(rows.items())})
layers_ = sorted({k[0] for k in bins})
print("x bin  " + " ".join(f"{l:>9s}" for l in layers_))
for x in range(0, 240, 20):
    print(f"{x:5d}  " + " ".join(f"{bins.get((l, x), 0):9.0f}" for l in layers_))
