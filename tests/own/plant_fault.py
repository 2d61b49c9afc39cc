#!/usr/bin/env python3
# ============================================================================
# plant_fault.py : faulty copies of design files for the own checks
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

INSIDE = "PLANT_FAULT_INSIDE"


# ----------------------------------------------------------------------------
# Netlist and RTL faults
# ----------------------------------------------------------------------------
def cut_chain(source, target):
    """Ties the scan input of one flop low, halfway through the netlist."""
    text = Path(source).read_text()
    inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
    if len(inputs) < 2:
        sys.exit(f"plant_fault: {source} has {len(inputs)} scan inputs")
    chosen = inputs[len(inputs) // 2]
    owner = re.findall(r"^\s*SDFH\w+\s+(\S+)\s*\(", text[:chosen.start()], re.M)
    Path(target).write_text(text[:chosen.start()] + ".SI(1'b0)" + text[chosen.end():])
    print(f"plant_fault: scan input of {owner[-1] if owner else '?'} tied low (was {chosen.group(1).strip()})")


def drop_reset(source, target):
    """Copies the RTL with the reset of the AXI write-response valid removed."""
    # Files are rewritten only when they change, so that the copy's netlist
    # is synthesized again only after an RTL change.
    target = Path(target)
    target.mkdir(parents=True, exist_ok=True)
    for path in Path(source).glob("*.sv"):
        text = path.read_text()
        if path.name == "minv_axil.sv":
            text, count = re.subn(r"^\s*bvalid\s*<=\s*1'b0;\s*\n", "", text, flags=re.M)
            if count != 1:
                sys.exit(f"plant_fault: expected one reset of bvalid in {path}, found {count}")
        copy = target / path.name
        if not copy.is_file() or copy.read_text() != text:
            copy.write_text(text)
    print(f"plant_fault: reset of bvalid removed in {target / 'minv_axil.sv'}")


# ----------------------------------------------------------------------------
# Database faults, inside openroad
# ----------------------------------------------------------------------------
def edit_database(kind, source, target):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {source}")
    block = design.getBlock()
    db = design.getDb()
    if kind == "rotate-macro":
        macro = next((inst for inst in block.getInsts() if inst.getMaster().isBlock()), None)
        if macro is None:
            sys.exit("plant_fault: no macro to rotate")
        # A fixed macro refuses a new orientation, so it is released first.
        status = macro.getPlacementStatus()
        macro.setPlacementStatus("PLACED")
        macro.setOrient("R180")
        macro.setPlacementStatus(status)
        print(f"plant_fault: {macro.getName()} turned to R180")
    elif kind == "slow-leaf":
        # The buffer driving the most clock pins is swapped for a small hold
        # buffer, which delays only its own cluster.
        slow = db.findMaster("HB4xp67_ASAP7_75t_R")
        best = None
        for inst in block.getInsts():
            if not re.match(r"BUFx\d+", inst.getMaster().getName()):
                continue
            output = inst.findITerm("Y").getNet()
            if output is None:
                continue
            clock_pins = sum(1 for iterm in output.getITerms() if iterm.getMTerm().getName() == "CLK")
            if clock_pins and (best is None or clock_pins > best[1]):
                best = (inst, clock_pins)
        if best is None or slow is None:
            sys.exit("plant_fault: no leaf clock buffer or no hold buffer master")
        old = best[0].getMaster().getName()
        if not best[0].swapMaster(slow):
            sys.exit(f"plant_fault: {best[0].getName()} could not take {slow.getName()}")
        print(f"plant_fault: {best[0].getName()} ({best[1]} clock pins) swapped from {old} to {slow.getName()}")
    elif kind == "slow-trunk":
        # The buffer driving the most tree buffers is swapped for a small hold
        # buffer, whose weak drive leaves a slow edge at those buffers' inputs
        # while their own clock pins keep theirs.
        slow = db.findMaster("HB1xp67_ASAP7_75t_R")
        best = None
        for inst in block.getInsts():
            if not re.match(r"BUFx\d+", inst.getMaster().getName()):
                continue
            output = inst.findITerm("Y").getNet()
            if output is None:
                continue
            buffers = sum(1 for iterm in output.getITerms()
                          if iterm.getMTerm().getName() == "A" and re.match(r"BUFx\d+", iterm.getInst().getMaster().getName()))
            if buffers and (best is None or buffers > best[1]):
                best = (inst, buffers)
        if best is None or slow is None:
            sys.exit("plant_fault: no trunk clock buffer or no hold buffer master")
        old = best[0].getMaster().getName()
        if not best[0].swapMaster(slow):
            sys.exit(f"plant_fault: {best[0].getName()} could not take {slow.getName()}")
        print(f"plant_fault: {best[0].getName()} ({best[1]} tree buffers) swapped from {old} to {slow.getName()}")
    design.evalTclString(f"write_db {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cut-chain", "drop-reset", "rotate-macro", "slow-leaf", "slow-trunk"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    if args.kind == "cut-chain":
        cut_chain(args.source, args.target)
    elif args.kind == "drop-reset":
        drop_reset(args.source, args.target)
    elif os.environ.get(INSIDE) == "1":
        edit_database(args.kind, args.source, args.target)
    else:
        env = dict(os.environ, **{INSIDE: "1"})
        env.pop("COLUMNS", None)
        result = subprocess.run(["openroad", "-python", "-no_splash", __file__, args.kind, args.source, args.target],
                                env=env, capture_output=True, text=True, timeout=1200)
        print("\n".join(line for line in result.stdout.splitlines() if line.startswith("plant_fault:")))
        if result.returncode != 0 or not Path(args.target).is_file():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            sys.exit(f"plant_fault: {args.kind} failed")


if __name__ == "__main__":
    main()
