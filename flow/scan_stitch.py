# ============================================================================
# scan_stitch.py : scan chains by location after global placement
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
from scan_common import SCAN_FLOP, clock_port, driver, synchronizer_flops  # noqa: E402

FLOW_OUT = os.environ["FLOW_OUT"]
CHAINS = int(os.environ["SCAN_CHAINS"])
AXI_CHAIN = CHAINS - 1

tech = Tech()
design = Design(tech)
design.evalTclString("source $::env(FLOW_DIR)/common.tcl")
design.evalTclString(f"read_db {FLOW_OUT}/global.odb")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
row_height = 270


def fail(message):
    print(f"scan: {message}", file=sys.stderr)
    sys.exit(1)


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------
synchronizers = synchronizer_flops(block)
domains = {"clk": [], "axi_clk": []}
for inst in block.getInsts():
    if not SCAN_FLOP.match(inst.getMaster().getName()):
        continue
    if inst.getName() in synchronizers:
        fail(f"synchronizer stage {inst.getName()} is a scan flop")
    port = clock_port(inst)
    if port not in domains:
        fail(f"{inst.getName()} is clocked from no clock port")
    domains[port].append(inst)


# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Core flops fill CHAINS - 1 vertical strips of equal count, west to east.
# Each chain runs south down the west half of its strip and back north up
# the east half, so that both ends lie near the scan pins on the north edge.
def u_order(flops):
    flops = sorted(flops, key=lambda inst: location(inst)[0])
    half = len(flops) // 2
    down = sorted(flops[:half], key=lambda inst: (-(location(inst)[1] // row_height), location(inst)[0]))
    up = sorted(flops[half:], key=lambda inst: (location(inst)[1] // row_height, -location(inst)[0]))
    return down + up


core = sorted(domains["clk"], key=lambda inst: location(inst)[0])
chains = []
for index in range(CHAINS - 1):
    start = index * len(core) // (CHAINS - 1)
    end = (index + 1) * len(core) // (CHAINS - 1)
    chains.append(u_order(core[start:end]))
chains.append(u_order(domains["axi_clk"]))


# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so every stage takes the inverted value of the one before.
def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_qn_{inst.getId()}")
        iterm.connect(net)
    return net


buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")
scan_enable = block.findBTerm("scan_en").getNet()
for index, chain in enumerate(chains):
    if not chain:
        fail(f"chain {index} is empty")
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"no scan ports for chain {index}")
    if scan_in.getNet() is None:
        net = odb.dbNet_create(block, f"scan_in_{index}")
        scan_in.connect(net)

    previous = scan_in.getNet()
    for inst in chain:
        serial = inst.findITerm("SI")
        if serial.getNet() is not None:
            fail(f"{inst.getName()} already has a scan input")
        serial.connect(previous)
        inst.findITerm("SE").connect(scan_enable)
        previous = output_net(inst)

    # scan_out is tied low in the netlist: drop its tie or buffer and drive
    # the port from the last stage through a buffer of its own.
    port_net = scan_out.getNet()
    source = driver(port_net)
    if source is not None and not isinstance(source, odb.dbBTerm):
        old = source.getInst()
        source.disconnect()
        if not any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in old.getITerms()):
            odb.dbInst_destroy(old)
    buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{index}")
    buffer.findITerm("A").connect(previous)
    buffer.findITerm("Y").connect(port_net)
    x, y = location(chain[-1])
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")

design.evalTclString("global_connect")

# ----------------------------------------------------------------------------
# Report and write
# ----------------------------------------------------------------------------
with open(f"{FLOW_OUT}/scan_chains.txt", "w") as handle:
    for index, chain in enumerate(chains):
        domain = "axi_clk" if index == AXI_CHAIN else "clk"
        handle.write(f"chain {index} {domain} {len(chain)} scan_in[{index}] scan_out[{index}]\n")
        for inst in chain:
            handle.write(f"  {inst.getName()}\n")
for index, chain in enumerate(chains):
    domain = "axi_clk" if index == AXI_CHAIN else "clk"
    print(f"scan: chain {index} {domain:8s} {len(chain):6d} flops")
print(f"scan: {len(synchronizers)} synchronizer stages left out")

design.evalTclString(f"write_db {FLOW_OUT}/stitched.odb")
