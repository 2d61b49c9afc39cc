#!/usr/bin/env python3
# ============================================================================
# design_targets.py : SLVT share, utilization, macro orientation, outline
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from own_common import BUILD, Verdict, inside_openroad, need_file, open_database, run_inside_openroad, write_result  # noqa: E402

SLVT_SHARE_MAX_PCT = 32.0
START_UTILIZATION_PCT = 52.0
START_TOLERANCE_PCT = 0.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
ORIENTATIONS = ("R0", "MY")

CELL_NAME = re.compile(r"^\s+(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST")


def netlist_cells(path):
    """Cell types and counts of a flat Yosys netlist."""
    counts = Counter()
    for line in Path(path).read_text().splitlines():
        match = CELL_NAME.match(line)
        if match and match.group(1) != "module":
            counts[match.group(1)] += 1
    return counts


# ----------------------------------------------------------------------------
# Measure inside openroad
# ----------------------------------------------------------------------------
def measure(odb_path, netlist_path):
    design, block = open_database(odb_path)
    db = design.getDb()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    def area(master):
        return master.getWidth() * master.getHeight() / dbu / dbu

    cells = Counter()
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced += 1
        if master.isBlock():
            macro_area += area(master)
            macros.append((inst.getName(), master.getName(), inst.getOrient()))
            continue
        if master.getType() == "CORE_SPACER":
            continue
        cell_area += area(master)
        if master.getType() not in PHYSICAL_ONLY:
            cells[master.getName()] += 1

    # The floorplan sizes the core for the scan netlist, so the starting
    # figure takes every plain flop at the area of its scan twin.
    synthesized = netlist_cells(netlist_path)
    unknown = []
    synth_area = 0.0
    synth_area_scan = 0.0
    synth_macro_area = 0.0
    for name, count in synthesized.items():
        master = db.findMaster(name)
        if master is None:
            unknown.append(name)
            continue
        if master.isBlock():
            synth_macro_area += count * area(master)
            continue
        synth_area += count * area(master)
        flop = PLAIN_FLOP.match(name)
        twin = db.findMaster(f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}") if flop else None
        synth_area_scan += count * area(twin if twin is not None else master)

    return {
        "die_um": [die.dx() / dbu, die.dy() / dbu],
        "core_um": [core.dx() / dbu, core.dy() / dbu],
        "core_area": core_area,
        "cell_area": cell_area,
        "macro_area": macro_area,
        "unplaced": unplaced,
        "cells": dict(cells),
        "macros": macros,
        "synth_cells": dict(synthesized),
        "synth_unknown": unknown,
        "synth_area": synth_area,
        "synth_area_scan": synth_area_scan,
        "synth_macro_area": synth_macro_area,
    }


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------
def slvt_share(counts):
    standard = {name: count for name, count in counts.items() if STANDARD_CELL.match(name)}
    total = sum(standard.values())
    slvt = sum(count for name, count in standard.items() if name.endswith("_SL"))
    return slvt, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed or final database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if inside_openroad():
        write_result(measure(args.odb, args.netlist))
        return

    verdict = Verdict("design_targets")
    odb_path = need_file(verdict, args.odb, "database").resolve()
    netlist_path = need_file(verdict, args.netlist, "synthesized netlist").resolve()
    work = BUILD / "design_targets"
    result = run_inside_openroad(verdict, Path(__file__).resolve(),
                                 ["--odb", odb_path, "--netlist", netlist_path],
                                 work / "result.json", work / "openroad.log", args.timeout)
    verdict.say(f"database {odb_path}")
    verdict.say(f"netlist  {netlist_path}")

    if result["synth_unknown"]:
        verdict.judge(False, f"netlist cells without a master: {' '.join(sorted(result['synth_unknown'])[:5])}")
    if not result["synth_cells"]:
        verdict.stop("no cell instances read from the netlist")
    verdict.judge(result["unplaced"] == 0, f"placement: {result['unplaced']} instances unplaced")

    # SLVT share
    for label, counts in (("netlist ", result["synth_cells"]), ("database", result["cells"])):
        slvt, total = slvt_share(counts)
        if total == 0:
            verdict.judge(False, f"SLVT share, {label}: no standard cells")
            continue
        share = 100.0 * slvt / total
        verdict.judge(share <= SLVT_SHARE_MAX_PCT,
                      f"SLVT share, {label}  {share:6.2f} %   ({slvt} of {total} cells, at most {SLVT_SHARE_MAX_PCT:g} %)")

    # Utilization
    core_area = result["core_area"]
    start = 100.0 * (result["synth_area_scan"] + result["synth_macro_area"]) / core_area
    synthesized = 100.0 * (result["synth_area"] + result["synth_macro_area"]) / core_area
    final = 100.0 * (result["cell_area"] + result["macro_area"]) / core_area
    verdict.judge(abs(start - START_UTILIZATION_PCT) <= START_TOLERANCE_PCT,
                  f"utilization, start  {start:6.2f} %   (synthesized cells with scan flops and macros, "
                  f"{START_UTILIZATION_PCT:g} +/- {START_TOLERANCE_PCT:g} %)")
    verdict.say(f"info  utilization, as synthesized  {synthesized:6.2f} %")
    verdict.say(f"info  utilization, this database   {final:6.2f} %   (cells {result['cell_area']:.0f} um2, "
                f"macros {result['macro_area']:.0f} um2, core {core_area:.0f} um2)")

    # Macros
    if not result["macros"]:
        verdict.judge(False, "macros: none in the database")
    orientations = Counter(orient for _, _, orient in result["macros"])
    for name, master, orient in result["macros"]:
        if orient not in ORIENTATIONS:
            verdict.judge(False, f"macro {name} ({master}) in {orient}")
    verdict.judge(all(orient in ORIENTATIONS for orient in orientations),
                  f"macro orientations  {', '.join(f'{orient} x {count}' for orient, count in sorted(orientations.items()))}"
                  f"   (R0 or MY only)")

    # Outline
    width, height = result["die_um"]
    aspect = width / height
    verdict.judge(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                  f"die aspect  {aspect:.4f}:1   ({width:.2f} x {height:.2f} um, {ASPECT:g}:1 within "
                  f"{100 * ASPECT_TOLERANCE:g} %)")
    verdict.finish()


if __name__ == "__main__":
    main()
