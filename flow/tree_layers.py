# ============================================================================
# tree_layers.py : clock tree nets back onto their layers (routed ECO)
# ============================================================================
#
# usage: openroad -python tree_layers.py INPUT.odb OUTPUT.odb REPORT
#
# The clock tree's trunk nets are routed on M6 and M7 and its leaf nets on M2
# to M5. Global route holds them there, but the detailed router still steps
# off: a trunk changes M6 track through a short M5 jog where an M7 jog would
# do as well, and now and then runs a few microns on M5 beside its own M7
# path, and a leaf in a crowded register cluster climbs to M6 (trial S37 on
# R33's routed database: 16 trunk nets with 40 such pieces, one leaf net).
# Routing order does not change this (S36: the trunks routed alone on an
# empty M6 and M7 still jog through M5), and the router has no layer range
# for a single net.
#
# This stage takes the wires off the tree nets that leave their layers and
# routes them again in detail, with every other wire kept, while the layers
# that the net must not use are barred along its path:
#   - a trunk: M4 and M5 over its M6 and M7 guides, except within
#     PIN_CLEAR_UM of its pins, where it drops to the cells;
#   - a leaf: M6 and M7 over its pins' bounding box grown by LEAF_GROW_UM.
# A bar is an obstruction on a free track, as wide as a wire, where no other
# net's shape, supply shape or macro obstruction lies within the layer's
# spacing across the track and END_CLEAR_UM along it. The kit's end-of-line
# keep-out reaches one track further near a line end, and the router mends
# what a bar breaks there by moving the other net's wire. Bars that kept
# that keep-out as well left gaps, and two trunk nets jogged through them
# (trial S37b: 2 nets left after one round, against 0 with these bars,
# trial S37). The bars are removed once the nets are routed, before the
# database is written, so they reach no view.
# Should a net still leave its layers, a second round bars the new pieces'
# surroundings as well. The report lists each round's nets and pieces.
#
# A leaf's global route may cross a macro on M6, where the macro's
# obstructions take M1 to M4 and no horizontal leaf layer is left. The
# detailed router keeps to the guides, so with M6 barred such a leaf has no
# path and shorts with a signal net on M6 (R36: clknet_4_1__leaf_axi_clk,
# from a buffer east of a 256x34 bank to two registers west of it, 2.2 um
# below the die's north edge). A barred leaf's guides are therefore replaced
# by one box on M1 to M5 over its pins grown by LEAF_GUIDE_UM, within which
# the router can go round the macro's end on the leaf layers.
# A round's route stops after ROUTE_ITERATIONS passes. Rerouting the nets
# of a violation that it leaves with the violation's box barred, two tracks
# wide, or with wider guides did not move it (R36: a wire beside the end of
# a VDD via pad over a register file's east edge, where the router's search
# does not see the spacing that its check reports). The router can also
# stop in a pass with DRT-1231, a pin without an access point on a net that
# the stage did not touch (R38: the SE pin of a mac_col flop, on round 3's
# database of the ECO stage); taking that net's wires off as well and
# routing again passed the stop but left 102 violations (trial S45).
# A round is therefore taken only if its route ends without an error and
# without a routing violation: the database is then written. Otherwise the
# round's violations or error are listed in the report, and the stage keeps
# the last round taken, or its input database if it took none, so that the
# make goes on and the own clock report judges the layers that are left.
#
# Escalation. On R39's last ECO database the first round left 6 trunk nets
# off their layers and the second 5, for three causes read off their wires
# and guides:
#   - a trunk whose own global route runs on M4 and M5 (clknet_5_16_0_clk_regs:
#     M5 guides 5 to 7 um long east of a 34-row bank, made so by the route
#     stage's global route); its bars lie along its M6 and M7 guides only,
#     and the router follows the low guides;
#   - a trunk under a crowded stretch of M6 (the grid column 0 clock gate's
#     root: 32 signal nets on M6 over 2.5 um at x = 46 to 64 um), which runs
#     16 um on M2 to M4 beside its M6 guide before it finds a track;
#   - a trunk whose loads lie a few microns apart, which the router joins on
#     M2 or M3 from one pin's via stack to the next (clknet_3_6 of that gate:
#     2.7 um of M3 between two leaf buffers' inputs), a layer that the bars
#     of a first round leave free.
# A trunk net that a round leaves off its layers is therefore escalated for
# every later round: each of its guides on M2 to M5 longer than LOW_GUIDE_UM
# is replaced by guides on M6 and M7 over the same box; M2 to M5 are barred
# within PIECE_GROW_UM of each of its pieces (outside PIN_CLEAR_UM, as
# before); and the signal nets with wire on M6 or M7 inside its M6 and M7
# guides lose their wires, so that the round routes them again around the
# trunk. The bars are laid before those wires are taken off, so each such
# net keeps the free tracks it used on the barred layers. Trial on R40's
# first round (the six trunks it left, alone): every trunk on its layers,
# two leaves newly on M6 and two end-of-line violations against bars on M2.
# M2 to M5 barred within 4 um of every pin of those trunks left 414
# violations, most of them end-of-line keep-outs against bars, and bars
# between pins under 6 um apart 38.
# A violation whose sources are one net and bars only is gone once the bars
# are: where a round leaves only such violations, and the database holds no
# obstruction of its own, the block is routed once more without the bars
# and that route's violations decide the round.
#
# Tree nets and pin access are read here as the own clock report reads them
# (scripts/own/clock_report.py), but written again rather than imported, so
# that the check does not share code with the stage that it judges.

import bisect
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

if len(sys.argv) != 4:
    sys.exit("usage: tree_layers.py INPUT.odb OUTPUT.odb REPORT")
source, output, report_path = sys.argv[1:]
flow_dir = Path(__file__).resolve().parent
drc_stem = str(Path(output).with_suffix(""))

TRUNK_LAYERS = ("M6", "M7")
LEAF_LAYERS = ("M2", "M3", "M4", "M5")
TRUNK_BARRED = ("M4", "M5")
LEAF_BARRED = ("M6", "M7")
# A trunk still off its layers after a round is escalated in the next one
# (see "Escalation" above): M2 to M5 are barred within PIECE_GROW_UM of its
# pieces, its low guides are lifted, and the signal wires on its M6 and M7
# guides are taken off.
NEAR_BARRED = ("M2", "M3", "M4", "M5")
PIECE_GROW_UM = 1.0
LOW_GUIDE_UM = 0.6
# The clock report allows 1 um of wire off the net's layers at each pin; the
# bars stop short of that, so that the net's drop to a cell pin stays free.
PIN_CLEAR_UM = 0.8
ACCESS_UM = 1.0
LEAF_GROW_UM = 1.0
END_CLEAR_UM = 0.08
ROUNDS = 3
LEAF_GUIDE_UM = 4.0
GUIDE_LAYERS = ("M1",) + LEAF_LAYERS
ROUTE_ITERATIONS = 10
# Tree cells: buffers, inverters and clock gates. Anything else on a clock
# net is a register or macro clock pin.
TREE_CELL = re.compile(r"^(BUF|INV|ICG)")

tech = Tech()
design = Design(tech)


def tcl(command):
    wrapped = "set tl_status [catch {" + command + "} tl_result]; format {%d %s} $tl_status $tl_result"
    status, _, text = design.evalTclString(wrapped).partition(" ")
    if status != "0":
        raise RuntimeError(f"{command.split()[0]}: {text}")
    return text


tcl(f"source {flow_dir}/backend_common.tcl")
tcl(f"read_db {source}")
tcl("backend_parasitics")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = {name: tech.getDB().getTech().findLayer(name) for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")}
lines = [f"tree_layers: {source} -> {output}"]


def say(text):
    print(f"tree_layers: {text}", flush=True)
    lines.append(text)


# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------
def tree_class(net):
    """trunk, leaf or None. An inverter with an open output is a dummy load."""
    if net.isSpecial() or net.getSigType() != "CLOCK":
        return None
    tree = registers = 0
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if TREE_CELL.match(master.getName()) and not master.isBlock():
            outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
            if master.getName().startswith("INV") and all(other.getNet() is None for other in outputs):
                continue
            tree += 1
        else:
            registers += 1
    if tree:
        return "trunk"
    if registers:
        return "leaf"
    return None


def wire_shapes(net):
    """(layer name, Rect, is via) of every shape of a net's wire. A via is
    given once for each of its two metal layers, by its bounding box."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(item):
            shape = item.shape
            box = odb.Rect(shape.getBox())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for layer in {via.getBottomLayer().getName(), via.getTopLayer().getName()}:
                    shapes.append((layer, box, True))
            else:
                shapes.append((shape.getTechLayer().getName(), box, False))
    return shapes


def pin_boxes(net):
    return [iterm.getBBox() for iterm in net.getITerms()]


def touches(box, pin, reach):
    return (box.xMin() <= pin.xMax() + reach and pin.xMin() - reach <= box.xMax()
            and box.yMin() <= pin.yMax() + reach and pin.yMin() - reach <= box.yMax())


def off_layer(net, kind):
    """Wire pieces of a tree net off its layers, beyond pin access as the
    clock report counts it."""
    own = TRUNK_LAYERS if kind == "trunk" else LEAF_LAYERS
    reach = int(ACCESS_UM * dbu)
    pins = pin_boxes(net)
    pieces = []
    for layer, box, is_via in wire_shapes(net):
        if is_via or layer in own or layer == "M1":
            continue
        length = max(box.dx(), box.dy()) - min(box.dx(), box.dy())
        if kind == "trunk" and any(touches(box, pin, reach) and length <= 2 * reach + max(pin.dx(), pin.dy())
                                   for pin in pins):
            continue
        pieces.append((layer, box))
    return pieces


def survey():
    found = {}
    for net in block.getNets():
        kind = tree_class(net)
        if kind is None:
            continue
        pieces = off_layer(net, kind)
        if pieces:
            found[net.getName()] = (net, kind, pieces)
    return found


# ----------------------------------------------------------------------------
# Free tracks
# ----------------------------------------------------------------------------
def track_positions(layer):
    """(vertical, sorted positions) of a layer's preferred-direction tracks,
    every pattern of its grid merged (M2 has seven, one for each track of a
    cell row)."""
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() != layer:
            continue
        vertical = layers[layer].getDirection() == "VERTICAL"
        patterns = ([grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())] if vertical
                    else [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())])
        positions = sorted({origin + index * step for origin, count, step in patterns for index in range(count)})
        if positions:
            return vertical, positions
    raise RuntimeError(f"no track pattern on {layer}")


def blockages(layer_names, skip_nets):
    """Shapes on each layer that a bar must keep clear of: every other net's
    wires and vias, supply wires and vias, block obstructions and macro
    obstructions (the macros' obstructions take M1 to M4 whole)."""
    shapes = defaultdict(list)
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    rect = odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        for layer in {via.getBottomLayer().getName(), via.getTopLayer().getName()}:
                            if layer in layer_names:
                                shapes[layer].append(rect)
                    elif sbox.getTechLayer().getName() in layer_names:
                        shapes[sbox.getTechLayer().getName()].append(rect)
            continue
        if net.getName() in skip_nets:
            continue
        for layer, box, _ in wire_shapes(net):
            if layer in layer_names:
                shapes[layer].append(box)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName()
        if layer in layer_names:
            shapes[layer].append(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        obstructed = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
        box = inst.getBBox()
        for layer in obstructed & set(layer_names):
            shapes[layer].append(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def subtract(intervals, cut):
    low, high = cut
    result = []
    for start, end in intervals:
        if end <= low or start >= high:
            result.append((start, end))
            continue
        if start < low:
            result.append((start, low))
        if end > high:
            result.append((high, end))
    return result


def bars(layer, regions, clear_boxes, shapes):
    """Rects on the free tracks of a layer inside the regions, clear of the
    shapes and of the clear boxes. A shape takes its own track and the
    tracks within the layer's spacing of it, with END_CLEAR_UM beyond its
    ends."""
    vertical, positions = track_positions(layer)
    width = layers[layer].getWidth()
    spacing = layers[layer].getSpacing()
    across = width // 2 + spacing
    along = int(END_CLEAR_UM * dbu)
    occupied = defaultdict(list)

    def span_across(box):
        return (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())

    def span_along(box):
        return (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())

    def tracks_of(low, high):
        return range(bisect.bisect_left(positions, low), bisect.bisect_right(positions, high))

    # Only shapes near the regions can take a track inside them.
    if not regions:
        return []
    hull = odb.Rect(min(r.xMin() for r in regions), min(r.yMin() for r in regions),
                    max(r.xMax() for r in regions), max(r.yMax() for r in regions))
    for box in shapes:
        if not touches(box, hull, across + along):
            continue
        low, high = span_across(box)
        start, end = span_along(box)
        for index in tracks_of(low - across + 1, high + across - 1):
            occupied[index].append((start - along, end + along))
    result = []
    for region in regions:
        low, high = span_across(region)
        start, end = span_along(region)
        for index in tracks_of(low, high):
            position = positions[index]
            free = [(start, end)]
            for cut in occupied[index]:
                free = subtract(free, cut)
            for clear in clear_boxes:
                c_low, c_high = span_across(clear)
                if c_low - across < position < c_high + across:
                    free = subtract(free, span_along(clear))
            for piece_start, piece_end in free:
                if piece_end - piece_start < 2 * width:
                    continue
                if vertical:
                    result.append((position - width // 2, piece_start, position + width // 2, piece_end))
                else:
                    result.append((piece_start, position - width // 2, piece_end, position + width // 2))
    return sorted(set(result))


def grown(box, by):
    return odb.Rect(box.xMin() - by, box.yMin() - by, box.xMax() + by, box.yMax() + by)


def regions_of(net, kind, pieces, escalated):
    """Where each barred layer of the net is barred, and the boxes kept clear."""
    if kind == "trunk":
        guides = [odb.Rect(guide.getBox()) for guide in net.getGuides()
                  if guide.getLayer().getName() in TRUNK_LAYERS]
        around = [grown(box, int(0.3 * dbu)) for _, box in pieces]
        clear = [grown(pin, int(PIN_CLEAR_UM * dbu)) for pin in pin_boxes(net)]
        regions = {layer: guides + around for layer in TRUNK_BARRED}
        if escalated:
            wide = [grown(box, int(PIECE_GROW_UM * dbu)) for _, box in pieces]
            for layer in NEAR_BARRED:
                regions[layer] = regions.get(layer, []) + wide
        return regions, clear
    pins = pin_boxes(net)
    box = odb.Rect(min(p.xMin() for p in pins), min(p.yMin() for p in pins),
                   max(p.xMax() for p in pins), max(p.yMax() for p in pins))
    regions = [grown(box, int(LEAF_GROW_UM * dbu))] + [grown(piece, int(0.3 * dbu)) for _, piece in pieces]
    return {layer: regions for layer in LEAF_BARRED}, []


def stack_guides(net, box, names):
    """Guides over one box on each of the layers named, bottom up, each with
    a via guide to the next."""
    for index, layer in enumerate(names):
        odb.dbGuide.create(net, layers[layer], layers[layer], box, False)
        if index + 1 < len(names):
            odb.dbGuide.create(net, layers[layer], layers[names[index + 1]], box, False)


def lift_low_guides(net):
    """Replace a trunk's guides on M2 to M5 longer than LOW_GUIDE_UM by
    guides on M6 and M7 over the same boxes; returns how many. Its other
    guides below M6 then go too, and each pin gets a stack of guides on M1
    to M7 over the global-route cell that holds it: a cell-sized guide on M4
    left without its long neighbour stopped the router (DRT-0229, trial on
    R40's first round)."""
    lifted = 0
    for guide in list(net.getGuides()):
        box = odb.Rect(guide.getBox())
        if guide.getLayer().getName() not in NEAR_BARRED or max(box.dx(), box.dy()) <= int(LOW_GUIDE_UM * dbu):
            continue
        odb.dbGuide.destroy(guide)
        odb.dbGuide.create(net, layers["M6"], layers["M6"], box, False)
        odb.dbGuide.create(net, layers["M6"], layers["M7"], box, False)
        odb.dbGuide.create(net, layers["M7"], layers["M7"], box, False)
        lifted += 1
    if not lifted:
        return 0
    for guide in list(net.getGuides()):
        if guide.getLayer().getName() not in TRUNK_LAYERS:
            odb.dbGuide.destroy(guide)
    grid = block.getGCellGrid()
    x_origin, _, x_step = grid.getGridPatternX(0)
    y_origin, _, y_step = grid.getGridPatternY(0)
    stack = ("M1",) + LEAF_LAYERS + TRUNK_LAYERS
    for pin in pin_boxes(net):
        x = x_origin + ((pin.xMin() + pin.xMax()) // 2 - x_origin) // x_step * x_step
        y = y_origin + ((pin.yMin() + pin.yMax()) // 2 - y_origin) // y_step * y_step
        box = odb.Rect(x, y, x + x_step, y + y_step)
        stack_guides(net, box, stack)
    return lifted


def top_occupants(nets, skip):
    """Signal nets, other than those in skip, with wire on M6 or M7 inside
    the M6 and M7 guides of the trunks given."""
    boxes = defaultdict(list)
    for net in nets:
        for guide in net.getGuides():
            if guide.getLayer().getName() in TRUNK_LAYERS:
                boxes[guide.getLayer().getName()].append(odb.Rect(guide.getBox()))
    found = set()
    for other in block.getNets():
        if other.isSpecial() or other.getName() in skip or other.getSigType() == "CLOCK" or other.getWire() is None:
            continue
        for layer, box, is_via in wire_shapes(other):
            if not is_via and any(touches(box, guide, 0) for guide in boxes.get(layer, ())):
                found.add(other.getName())
                break
    return found


def leaf_guides(net):
    """Replace a leaf's guides by one box on M1 to M5 over its pins grown by
    LEAF_GUIDE_UM, on the global-route cell grid and within the die."""
    pins = pin_boxes(net)
    grow = int(LEAF_GUIDE_UM * dbu)
    die = block.getDieArea()
    grid = block.getGCellGrid()
    x_origin, _, x_step = grid.getGridPatternX(0)
    y_origin, _, y_step = grid.getGridPatternY(0)
    x_low = max(die.xMin(), min(p.xMin() for p in pins) - grow)
    y_low = max(die.yMin(), min(p.yMin() for p in pins) - grow)
    x_high = min(die.xMax(), max(p.xMax() for p in pins) + grow)
    y_high = min(die.yMax(), max(p.yMax() for p in pins) + grow)
    x_low = max(die.xMin(), x_origin + (x_low - x_origin) // x_step * x_step)
    y_low = max(die.yMin(), y_origin + (y_low - y_origin) // y_step * y_step)
    x_high = min(die.xMax(), x_origin - (-(x_high - x_origin) // x_step) * x_step)
    y_high = min(die.yMax(), y_origin - (-(y_high - y_origin) // y_step) * y_step)
    box = odb.Rect(x_low, y_low, x_high, y_high)
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    stack_guides(net, box, GUIDE_LAYERS)
    return box


def violations_in(report):
    """Each violation of a router report as one line: type, sources, box."""
    found = []
    for line in report.read_text().splitlines():
        text = line.strip()
        if text.startswith("violation type"):
            found.append(text.partition(":")[2].strip())
        elif found and (text.startswith("srcs:") or text.startswith("bbox =")):
            found[-1] += f"; {text}"
        elif text:
            raise RuntimeError(f"{report}: unparsed line: {text}")
    return found


def against_bars_only(text):
    """Whether a violation's sources are one net and obstructions alone."""
    match = re.search(r"srcs:(.*?)(;|$)", text)
    if not match:
        return False
    sources = match.group(1).split()
    others = [source for source in sources if source != "obstruction:"]
    return len(others) <= 1 and all(source.startswith("net:") for source in others) and "obstruction:" in sources


def route(report):
    tcl(f"detailed_route -output_drc {report} -drc_report_iter_step 5 -droute_end_iter {ROUTE_ITERATIONS} -verbose 1")
    if tcl("design_is_routed") != "1":
        raise RuntimeError("the design has unrouted nets")
    if not report.is_file():
        raise RuntimeError(f"the router wrote no violation report {report}")
    return violations_in(report)


# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
barred = {}
taken = 0
own_obstructions = len(list(block.getObstructions()))
found = survey()
say(f"before: {len(found)} tree nets off their layers, "
    f"{sum(len(item[2]) for item in found.values())} pieces, "
    f"{sum(max(b.dx(), b.dy()) - min(b.dx(), b.dy()) for item in found.values() for _, b in item[2]) / dbu:.3f} um")
for name, (net, kind, pieces) in sorted(found.items()):
    say(f"  {kind} {name}: " + ", ".join(
        f"{layer} {(max(b.dx(), b.dy()) - min(b.dx(), b.dy())) / dbu:.3f} at ({b.xMin() / dbu:.2f}, {b.yMin() / dbu:.2f})"
        for layer, b in pieces))

escalated = set()
for round_index in range(1, ROUNDS + 1):
    if not found:
        break
    if round_index > 1:
        escalated |= {name for name, (_, kind, _) in found.items() if kind == "trunk"}
    # Guides are lifted before the regions read them.
    for name in sorted(escalated):
        lifted = lift_low_guides(block.findNet(name))
        if lifted:
            say(f"round {round_index}: trunk {name}: {lifted} guides on M2 to M5 lifted to M6 and M7")
    for name, (net, kind, pieces) in found.items():
        previous = barred.get(name, (kind, {}, []))
        regions, clear = regions_of(net, kind, pieces, name in escalated)
        merged = {layer: previous[1].get(layer, []) + regions.get(layer, [])
                  for layer in set(previous[1]) | set(regions)}
        barred[name] = (kind, merged, clear)
    skip = set(barred)
    shapes = blockages(tuple(sorted({layer for _, regions, _ in barred.values() for layer in regions})), skip)
    created = []
    per_layer = defaultdict(int)
    for name, (kind, regions, clear) in barred.items():
        for layer, layer_regions in sorted(regions.items()):
            for rect in bars(layer, layer_regions, clear, shapes[layer]):
                created.append(odb.dbObstruction_create(block, layers[layer], *rect))
                per_layer[layer] += 1
    occupants = top_occupants([block.findNet(name) for name in sorted(escalated)], skip) if escalated else set()
    for name in sorted(occupants):
        odb.dbWire_destroy(block.findNet(name).getWire())
    if escalated:
        say(f"round {round_index}: {len(escalated)} trunk nets escalated, "
            f"{len(occupants)} signal nets on their M6 and M7 guides lose their wires")
    for name, (kind, _, _) in barred.items():
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if kind == "leaf":
            box = leaf_guides(net)
            say(f"round {round_index}: leaf {name} guided over ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) "
                f"to ({box.xMax() / dbu:.2f}, {box.yMax() / dbu:.2f}) on {', '.join(GUIDE_LAYERS)}")
    say(f"round {round_index}: {len(barred)} nets routed again, bars "
        + ", ".join(f"{layer} {count}" for layer, count in sorted(per_layer.items())))
    try:
        violations = route(Path(f"{drc_stem}_drc_{round_index}.rpt"))
    except RuntimeError as error:
        say(f"round {round_index}: not taken: the route stopped ({error})")
        break
    for obstruction in created:
        odb.dbObstruction_destroy(obstruction)
    if violations and own_obstructions == 0 and all(against_bars_only(text) for text in violations):
        say(f"round {round_index}: {len(violations)} routing violations against the bars alone; routed again without them")
        try:
            violations = route(Path(f"{drc_stem}_drc_{round_index}_unbarred.rpt"))
        except RuntimeError as error:
            say(f"round {round_index}: not taken: the route without the bars stopped ({error})")
            break
    found = survey()
    say(f"round {round_index}: {len(violations)} routing violations left, {len(found)} tree nets off their layers, "
        f"{sum(len(item[2]) for item in found.values())} pieces")
    for violation in violations:
        say(f"  violation {violation}")
    for name, (net, kind, pieces) in sorted(found.items()):
        say(f"  {kind} {name}: " + ", ".join(
            f"{layer} {(max(b.dx(), b.dy()) - min(b.dx(), b.dy())) / dbu:.3f} at ({b.xMin() / dbu:.2f}, {b.yMin() / dbu:.2f})"
            for layer, b in pieces))
    if violations:
        say(f"round {round_index}: not taken: it leaves routing violations")
        break
    tcl(f"write_db {output}")
    taken = round_index

if taken:
    say(f"kept: round {taken}")
else:
    shutil.copyfile(source, output)
    say("kept: the input database, unchanged")
Path(report_path).write_text("\n".join(lines) + "\n")
