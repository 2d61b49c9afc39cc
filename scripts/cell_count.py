#!/usr/bin/env python3
# ============================================================================
# cell_count.py : cell counts, area and threshold mix of a netlist
# ============================================================================

import os
import re
import sys
from collections import Counter
from pathlib import Path

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x34.lef",
    "fakeregfile_128x64.lef",
]


def lef_areas():
    areas = {}
    for name in LEFS:
        macro = None
        for line in (LEF_DIR / name).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py NETLIST")
    areas = lef_areas()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\($")
    masters = Counter()
    for line in Path(sys.argv[1]).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) in areas:
            masters[match.group(1)] += 1
    if not masters:
        sys.exit("cell_count: no kit cell found in the netlist")

    macros = {name: count for name, count in masters.items() if name.startswith("fake")}
    cells = {name: count for name, count in masters.items() if not name.startswith("fake")}
    total = sum(cells.values())
    buffers = sum(count for name, count in cells.items() if name.startswith(("BUF", "HB")))
    ties = sum(count for name, count in cells.items() if name.startswith("TIE"))
    flops = sum(count for name, count in cells.items() if name.startswith(("DFF", "SDF", "ASYNC_DFF")))
    gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
    slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))
    cell_area = sum(areas[name] * count for name, count in cells.items())
    macro_area = sum(areas[name] * count for name, count in macros.items())

    rows = [
        ("cells", f"{total}"),
        ("logic cells (no buffers or ties)", f"{total - buffers - ties}"),
        ("buffers", f"{buffers}"),
        ("flops", f"{flops}"),
        ("clock gates", f"{gates}"),
        ("SLVT share", f"{100.0 * slvt / total:.1f} %"),
        ("cell area", f"{cell_area:.0f} um2"),
        ("macros", " ".join(f"{count} {name}" for name, count in sorted(macros.items()))),
        ("macro area", f"{macro_area:.0f} um2"),
    ]
    for label, value in rows:
        print(f"{label:34s} {value}")


if __name__ == "__main__":
    main()
