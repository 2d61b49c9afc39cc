# ============================================================================
# scan_swap.py : swap plain flops for their scan twins
# ============================================================================

import os
import sys
from collections import Counter

import odb
from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
from scan_common import PLAIN_FLOP, synchronizer_flops  # noqa: E402

FLOW_OUT = os.environ["FLOW_OUT"]

tech = Tech()
design = Design(tech)
design.evalTclString("source $::env(FLOW_DIR)/common.tcl")
design.evalTclString(f"read_db {FLOW_OUT}/pdn.odb")
block = design.getBlock()
db = design.getDb()

synchronizers = synchronizer_flops(block)

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Synchronizer stages keep their plain flops, since they join no chain. Scan
# input and enable stay open until the chains are stitched after global
# placement, because a 13,000-pin enable net stalls timing-driven placement in
# its rebuffering and the enable is constant in every timed mode.
# swapMaster refuses a master with more pins, so each flop is rebuilt under
# its own name with the same nets.
plain = [inst for inst in block.getInsts()
         if PLAIN_FLOP.match(inst.getMaster().getName()) and inst.getName() not in synchronizers]
swapped = Counter()
for inst in plain:
    match = PLAIN_FLOP.match(inst.getMaster().getName())
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if twin is None:
        print(f"scan: no scan twin for {inst.getName()}", file=sys.stderr)
        sys.exit(1)
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
    group = inst.getGroup()
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, twin, name)
    if group is not None:
        group.addInst(flop)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    swapped[twin.getName()] += 1

if not swapped:
    print("scan: no flop to swap", file=sys.stderr)
    sys.exit(1)
for name, count in sorted(swapped.items()):
    print(f"scan: {count:6d} flops now {name}")
print(f"scan: {len(synchronizers)} synchronizer stages left plain: {' '.join(sorted(synchronizers))}")

design.evalTclString("global_connect")
design.evalTclString(f"write_db {FLOW_OUT}/scan.odb")
