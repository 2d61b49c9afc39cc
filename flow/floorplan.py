# ============================================================================
# floorplan.py : outline, macros, pins and taps from the data flow
# ============================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

FLOW_OUT = os.environ["FLOW_OUT"]
COLUMNS = int(os.environ["COLUMNS_BUILT"])

UTILIZATION = float(os.environ["CORE_UTILIZATION"]) / 100.0
ASPECT = float(os.environ["CORE_ASPECT"])
DIE_MARGIN = float(os.environ["DIE_MARGIN_UM"])
MACRO_HALO = float(os.environ["MACRO_HALO_UM"])
CENTRE_CHANNEL = float(os.environ["CENTRE_CHANNEL_UM"])
TAP_DISTANCE = float(os.environ["TAP_DISTANCE_UM"])

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap(value, grid):
    return round(value / grid) * grid


tech = Tech()
design = Design(tech)
design.evalTclString("source $::env(FLOW_DIR)/common.tcl")
design.evalTclString(f"read_verilog {FLOW_OUT}/synth.v")
design.evalTclString("link_design canby_minv")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def master_area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# Flops are counted at the area of their scan twins, because the scan stage
# swaps them before placement.
scan_twin = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += master_area(master)
        continue
    match = scan_twin.match(master.getName())
    if match:
        twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin is None:
            fail(f"no scan twin for {master.getName()}")
        master = twin
    cell_area += master_area(master)

core_area = (cell_area + macro_area) / UTILIZATION
core_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH * 10)
core_height = snap(core_area / core_width, ROW_HEIGHT * 2)
print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
      f"core {core_width:.3f} x {core_height:.3f} um, "
      f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%")

x0 = DIE_MARGIN
y0 = DIE_MARGIN
x1 = x0 + core_width
y1 = y0 + core_height
design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {x1 + DIE_MARGIN:.3f} {y1 + DIE_MARGIN:.3f}}}"
    f" -core_area {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}")
design.evalTclString("source $platform/openRoad/make_tracks.tcl")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Bank 2c is bank A of column c and sits on the north edge, bank 2c+1 is
# bank B on the south edge. The stream buffers take the centre slot.
bank_name = re.compile(r"banks\\?\[(\d+)\\?\]")
banks = {}
stream = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName()
    match = bank_name.search(name)
    if master.getName() == "fakeram7_256x34" and match:
        banks[int(match.group(1))] = inst
    elif master.getName() == "fakeregfile_128x64":
        side = "north" if name.startswith("gram_input") else "south" if name.startswith("inverse_output") else None
        half = "low" if "slot_memory_low" in name else "high" if "slot_memory_high" in name else None
        if side is None or half is None:
            fail(f"unexpected stream buffer {name}")
        stream[(side, half)] = inst
    else:
        fail(f"unexpected macro {name} ({master.getName()})")

if sorted(banks) != list(range(2 * COLUMNS)) or len(stream) != 4:
    fail(f"found banks {sorted(banks)} and {len(stream)} stream buffers for {COLUMNS} columns")

slot_width = core_width / (COLUMNS + 1)
west_columns = COLUMNS // 2
centre = x0 + core_width / 2


def place_macro(inst, left, facing_east, north):
    master = inst.getMaster()
    width = master.getWidth() / dbu
    height = master.getHeight() / dbu
    left = x0 + snap(left - x0, SITE_WIDTH)
    bottom = y1 - height if north else y0
    # The kit's macros have every signal pin on the west edge in R0.
    inst.setOrient("MY" if facing_east else "R0")
    inst.setLocation(um(left), um(bottom))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if box.xMin() != um(left) or box.yMin() != um(bottom):
        fail(f"{inst.getName()} landed at {box.xMin()} {box.yMin()}")
    return width


# Pin edges face the die centre, where the crossbar and the centre band lie.
for column in range(COLUMNS):
    slot = column if column < west_columns else column + 1
    slot_centre = x0 + (slot + 0.5) * slot_width
    facing_east = column < west_columns
    for side, north in ((0, True), (1, False)):
        inst = banks[2 * column + side]
        width = inst.getMaster().getWidth() / dbu
        place_macro(inst, slot_centre - width / 2, facing_east, north)

for side, north in (("north", True), ("south", False)):
    low = stream[(side, "low")]
    high = stream[(side, "high")]
    width = low.getMaster().getWidth() / dbu
    place_macro(low, centre - CENTRE_CHANNEL / 2 - width, True, north)
    place_macro(high, centre + CENTRE_CHANNEL / 2, False, north)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows are cut around every macro, and the cut ends get a tap each, so the
# short rows beside the macros keep their well ties.
design.evalTclString(
    f"tapcell -distance {TAP_DISTANCE}"
    f" -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L"
    f" -halo_width_x {MACRO_HALO} -halo_width_y {MACRO_HALO}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
placed = set()


def bus_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def select(pattern):
    names = sorted((name for name in ports if re.fullmatch(pattern, name)), key=bus_order)
    if not names:
        fail(f"no port matches {pattern}")
    return names


def place_pin(name, layer, x, y):
    if name in placed:
        fail(f"port {name} placed twice")
    if layer in ("M6", "M4"):
        size = "0.480 0.032" if layer == "M6" else "0.480 0.024"
    else:
        size = "0.024 0.480" if layer == "M5" else "0.032 0.480"
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer}"
        f" -location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}} -force_to_die_boundary")
    placed.add(name)


def north_south(names, layer, middle, north, pitch):
    start = middle - pitch * (len(names) - 1) / 2
    y = y1 + DIE_MARGIN if north else 0.0
    for index, name in enumerate(names):
        place_pin(name, layer, start + index * pitch, y)


def free_span(left, right, north):
    # Widest stretch of the edge between two x positions not covered by a macro.
    edges = [left, right]
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if (box.yMax() == um(y1)) if north else (box.yMin() == um(y0)):
            low = box.xMin() / dbu - MACRO_HALO
            high = box.xMax() / dbu + MACRO_HALO
            if high > left and low < right:
                edges += [max(low, left), min(high, right)]
    edges.sort()
    best = max(zip(edges[0::2], edges[1::2]), key=lambda span: span[1] - span[0])
    return (best[0] + best[1]) / 2, best[1] - best[0]


# Tracks and pitches
m5_pitch = 0.096
m6_pitch = 0.064

# Gram stream, clocks and resets at the north centre
gram = select(r"gram_data\[\d+\]") + select(r"gram_valid|gram_last|gram_ready")
north_south(gram, "M5", centre, True, m5_pitch)
clock_x = centre - m5_pitch * len(gram) / 2 - 1.0
for name in ("axi_rst_n", "axi_clk", "rst_n", "clk"):
    layer = "M7" if name.endswith("clk") else "M5"
    place_pin(name, layer, clock_x, y1 + DIE_MARGIN)
    clock_x -= 0.640

# AXI4-Lite on the north edge, east half
axil = select(r"s_axil_.*")
middle, span = free_span(centre + CENTRE_CHANNEL / 2, x1, True)
if span < m5_pitch * len(axil):
    fail(f"AXI4-Lite pins need {m5_pitch * len(axil):.1f} um, the free edge has {span:.1f}")
north_south(axil, "M5", middle, True, m5_pitch)

# Scan ports on the north edge, west half
scan = select(r"scan_en") + select(r"scan_in\[\d+\]") + select(r"scan_out\[\d+\]")
middle, span = free_span(x0, centre - CENTRE_CHANNEL / 2, True)
north_south(scan, "M5", middle, True, 4 * m5_pitch)

# Inverse stream at the south centre
inverse = (select(r"inv_data\[\d+\]") + select(r"inv_exp\[\d+\]")
           + select(r"inv_err|inv_last|inv_valid|inv_ready"))
north_south(inverse, "M5", centre, False, m5_pitch)

# Sample bus
# The bus runs on M6 in a band at the bottom of the south macro row. Tracks
# under an M8 strap are skipped, because the strap's via stacks cross M6 there.
m8_width = float(os.environ["PDN_M8_WIDTH"])
m8_pitch = float(os.environ["PDN_M8_PITCH"])
m8_offset = float(os.environ["PDN_M8_OFFSET"])
m8_straps = []
strap = y0 + m8_offset
while strap < y1:
    m8_straps.append((strap - 0.2, strap + m8_width + 0.2))
    strap += m8_pitch / 2


def band_tracks(count):
    tracks = []
    y = y0 + 0.016 + 8 * m6_pitch
    while len(tracks) < count:
        if not any(low <= y <= high for low, high in m8_straps):
            tracks.append(y)
        y += m6_pitch
    return tracks


sample_in = select(r"smp_in_data\[\d+\]") + select(r"smp_in_valid")
sample_out = select(r"smp_out_data\[\d+\]") + select(r"smp_out_valid")
tracks = band_tracks(max(len(sample_in), len(sample_out)))
print(f"floorplan: sample band from {tracks[0]:.2f} to {tracks[-1]:.2f} um")
for name, y in zip(sample_in, tracks):
    place_pin(name, "M6", 0.0, y)
for name, y in zip(sample_out, tracks):
    place_pin(name, "M6", x1 + DIE_MARGIN, y)

# Sample stages
# The west stage sits by the input pins and the east stage by the output pins,
# so that the wire between them is the one that crosses the die on M6. Left
# free, the placer puts both stages at one end, since any point on the line
# gives the same wire length.
band_top = tracks[-1] + 1.0
stage_regions = {
    "west": (x0, y0, x0 + float(os.environ["SAMPLE_STAGE_WIDTH_UM"]), band_top),
    "east": (x1 - float(os.environ["SAMPLE_STAGE_WIDTH_UM"]), y0, x1, band_top),
}
for side, (left, bottom, right, top) in stage_regions.items():
    members = [inst for inst in block.getInsts() if re.search(rf"\.sample_{side}_", inst.getName())]
    if len(members) != len(sample_in):
        fail(f"found {len(members)} {side} sample flops, expected {len(sample_in)}")
    region = odb.dbRegion_create(block, f"sample_{side}")
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, um(left), um(bottom), um(right), um(top))
    group = odb.dbGroup_create(region, f"sample_{side}")
    for inst in members:
        group.addInst(inst)
    print(f"floorplan: {len(members)} {side} sample flops fenced in x {left:.1f} to {right:.1f} um")

missing = sorted(set(ports) - placed)
if missing:
    fail(f"ports without a place: {' '.join(missing[:10])}")

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
design.evalTclString(f"write_db {FLOW_OUT}/floorplan.odb")
