#!/usr/bin/env python3
# ============================================================================
# clock_report.py : clock skew, port-register arrival, clock slew and tree layers
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from own_common import (BUILD, INSIDE, KIT, ROOT, TREE_FANOUT_MAX, Verdict, clock_tree,  # noqa: E402
                        design_clock_ports, graded_libraries, inside_openroad, need_file, open_database,
                        register_clock_pins, sdc_clocks, tcl, tree_fanout, write_result)

SKEW_MAX_PS = 80.0
PORT_TARGET_PS = 25.0
# Sign-off holds port registers to 5% of their clock's period from the mean.
PORT_SIGNOFF_SHARE = 0.05
LEAF_SLEW_MAX_PS = 40.0
# The clock limit holds on every input pin of a clock net: the sinks, the
# tree cells' inputs and the clock gates' CLK pins.
CLOCK_SLEW_MAX_PS = 40.0
TRUNK_LAYERS = ("M6", "M7")
LEAF_LAYERS = ("M2", "M3", "M4", "M5")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
# Cell pins are on M1 and SRAM pins on M4, so every net drops through the
# lower layers at each of its pins. Wire off the net's layers that stays
# within this distance of one of its own pins is counted as pin access.
ACCESS_UM = 1.0
# Off-layer trunk wire this close to a register clock pin is put down to the
# register's connection rather than to the route between tree cells.
REGISTER_REACH_UM = 5.0

CLASSES = """\
A trunk net drives tree cells only: buffers, inverters and clock-gate CLK pins.
A leaf net drives register and SRAM clock pins only. Inverters that the tree
builder leaves with an open output to balance a leaf net are dummy loads, not
tree cells, so they do not make the net a trunk.
A mixed net drives both. It is counted as a trunk, because the buffers below it
are fed through it, and its register pins are counted as sinks of the tree.
Trunk and mixed nets must be on M6 and M7, leaf nets on M2 to M5. Wire below
its layers within {access:g} um of one of the net's own pins is pin access.
Arrivals are late rising-edge arrivals at every sink, with the SDC's derates
for the corner. A port register is one that a timed path joins to an input
or output port. Clock and reset ports are left out, and ports held by case
analysis carry no timed path."""


# ----------------------------------------------------------------------------
# Wires inside openroad
# ----------------------------------------------------------------------------
def wire_shapes(net):
    """(layer, box, length in um) of every wire segment of a routed net;
    vias left out. A segment's length is its long side less its width."""
    import odb

    wire = net.getWire()
    if wire is None:
        return None
    dbu = net.getBlock().getDbUnitsPerMicron()
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                continue
            box = odb.Rect(shape.getBox())
            length = (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / dbu
            shapes.append((shape.getTechLayer().getName(), box, length))
    return shapes


def pin_boxes(net):
    import odb

    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes += [odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes


def touches(box, pin, reach):
    return (box.xMin() <= pin.xMax() + reach and pin.xMin() - reach <= box.xMax()
            and box.yMin() <= pin.yMax() + reach and pin.yMin() - reach <= box.yMax())


def near(box, length, pins, reach, dbu):
    return any(touches(box, pin, reach) and length <= (2 * reach + max(pin.dx(), pin.dy())) / dbu for pin in pins)


def guide_shapes(net):
    """(layer, box, length in um, at a pin) of the global-route guides of a
    net, for a database that has no wires yet."""
    dbu = net.getBlock().getDbUnitsPerMicron()
    shapes = []
    for guide in net.getGuides():
        box = guide.getBox()
        length = (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / dbu
        shapes.append((guide.getLayer().getName(), box, length, guide.isConnectedToTerm()))
    return shapes or None


def net_routing(net, layers, access_layers, register_pins, source):
    """Wire of one net by layer, split into wire on its own layers, pin
    access and off-layer segments."""
    block = net.getBlock()
    dbu = block.getDbUnitsPerMicron()
    entry = {"net": net.getName(), "routed": False, "layers": {}, "access": {}, "outside": []}
    if source == "wires":
        shapes = wire_shapes(net)
        shapes = [shape + (False,) for shape in shapes] if shapes is not None else None
        reach = int(ACCESS_UM * dbu)
    elif source == "guides":
        shapes = guide_shapes(net)
        columns = block.getGCellGrid().getGridX()
        reach = columns[1] - columns[0]
    else:
        shapes = None
    if shapes is None:
        return entry
    entry["routed"] = True
    pins = pin_boxes(net)
    register_reach = int(REGISTER_REACH_UM * dbu)
    for layer, box, length, at_pin in shapes:
        if layer in layers:
            entry["layers"][layer] = entry["layers"].get(layer, 0.0) + length
            continue
        if layer in access_layers and (at_pin or near(box, length, pins, reach, dbu)):
            entry["access"][layer] = entry["access"].get(layer, 0.0) + length
            continue
        entry["layers"][layer] = entry["layers"].get(layer, 0.0) + length
        at_register = any(touches(box, pin, register_reach) for pin in register_pins)
        entry["outside"].append([layer, round(length, 3), round(box.xMin() / dbu, 2), round(box.yMin() / dbu, 2),
                                 round(box.xMax() / dbu, 2), round(box.yMax() / dbu, 2), at_register])
    return entry


def tree_routing(block, tree, clock_pins):
    # Before detailed routing the global-route guides stand in for the wires.
    nets = [part["net"] for parts in tree.values() for part in parts]
    source = "wires" if any(net.getWire() is not None for net in nets) else "guides"
    if source == "guides" and not any(net.getGuides() for net in nets):
        source = None
    trunks, leaves = [], []
    for port, parts in tree.items():
        for part in parts:
            net = part["net"]
            register_terms = [iterm for iterm in net.getITerms()
                              if (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()) in clock_pins]
            if part["kind"] == "leaf":
                entry = net_routing(net, LEAF_LAYERS, ("M1",), [], source)
                entry["clock"] = port
                leaves.append(entry)
                continue
            entry = net_routing(net, TRUNK_LAYERS, ("M1", "M2", "M3", "M4", "M5"),
                                [iterm.getBBox() for iterm in register_terms], source)
            # The global router keeps a clock net to the clock layers only when
            # the net is typed CLOCK and no pin on it is a Liberty register clock.
            signal_type = net.getSigType()
            entry.update({"clock": port, "kind": part["kind"], "signal_type": signal_type,
                          "register_clock_pins": len(register_terms), "gate_pins": len(part["gates"]),
                          "tree_cells": len(part["cells"]),
                          "router": "clock layers" if signal_type == "CLOCK" and not register_terms else "signal layers"})
            trunks.append(entry)
    return source, trunks, leaves


# ----------------------------------------------------------------------------
# Port registers inside openroad
# ----------------------------------------------------------------------------
PORT_PATHS = """
set own_inputs {}
foreach own_port [all_inputs] {
    if {[get_name $own_port] ni {SKIP}} {
        lappend own_inputs $own_port
    }
}
set own_found {}
foreach own_path [find_timing_paths -from $own_inputs -path_delay min_max -group_path_count 1000000 \\
        -endpoint_path_count 1] {
    lappend own_found [get_full_name [get_property $own_path endpoint]]
}
foreach own_path [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 1000000 \\
        -endpoint_path_count 100 -unique_paths_to_endpoint] {
    lappend own_found [get_full_name [get_property $own_path startpoint]]
}
join [lsort -unique $own_found] "\\n"
"""


def registers_on_ports(design, skip):
    """Instances that a timed path joins to an input or output port, in the
    timer's spelling (no escapes)."""
    pins = tcl(design, PORT_PATHS.replace("SKIP", " ".join(sorted(skip)))).splitlines()
    return {pin.rpartition("/")[0] for pin in pins if "/" in pin}


# ----------------------------------------------------------------------------
# Session inside openroad: one corner
# ----------------------------------------------------------------------------
def measure(args):
    from openroad import Timing

    design, block = open_database(args.odb)
    for lib in graded_libraries(args.corner):
        tcl(design, f"read_liberty {lib}")

    # Sequential cells are known only once Liberty is read.
    clock_ports = args.clocks.split(",")
    tree = clock_tree(design, block, clock_ports)
    fanout = tree_fanout(tree)
    result = {"corner": args.corner, "tree": fanout <= TREE_FANOUT_MAX, "fanout": fanout, "clocks": {},
              "design_clocks": design_clock_ports(block), "routing": None, "slews": None, "net_slews": None,
              "nets": {},
              "sdc_error": None}

    # Net classes as the tree and the global router see them
    clock_pins = register_clock_pins(design, block)
    for port, nets in tree.items():
        for part in nets:
            net = part["net"]
            registers = any((iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()) in clock_pins
                            for iterm in net.getITerms())
            counts = result["nets"].setdefault(port, {}).setdefault(part["kind"], [0, 0, 0, 0])
            counts[0] += 1
            counts[1] += net.getSigType() == "CLOCK"
            counts[2] += registers
            counts[3] += net.getSigType() == "CLOCK" and not registers
    if args.routing:
        source, trunks, leaves = tree_routing(block, tree, clock_pins)
        result["routing"] = {"source": source, "trunks": trunks, "leaves": leaves,
                             "routed_nets": sum(1 for entry in trunks + leaves if entry["routed"])}

    # Timing
    tcl(design, f"source {KIT}/setRC.tcl")
    tcl(design, "set ::clock_tree_built 1")
    try:
        tcl(design, f"read_sdc {args.sdc}")
    except RuntimeError as error:
        result["sdc_error"] = str(error)
        return result
    tcl(design, "set_propagated_clock [all_clocks]")
    if args.spef:
        tcl(design, f"read_spef {args.spef}")
    else:
        tcl(design, "estimate_parasitics -placement")

    skip = set(clock_ports) | set(args.skip.split(",") if args.skip else [])
    port_registers = registers_on_ports(design, skip)

    timing = Timing(design)
    for port, nets in tree.items():
        # Keyed by pin, since a 1R1W macro has two clock pins.
        arrivals = {}
        untimed = []
        sinks = [iterm for part in nets for iterm in part["sinks"]]
        for iterm in sinks:
            pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            value = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
            if timing.isTimeInf(value):
                untimed.append(pin)
                continue
            arrivals[pin] = value * 1e12
        if not arrivals:
            result["clocks"][port] = None
            continue
        mean = sum(arrivals.values()) / len(arrivals)
        early = min(arrivals, key=arrivals.get)
        late = max(arrivals, key=arrivals.get)
        ports = {pin: round(arrivals[pin] - mean, 2) for pin in arrivals
                 if pin.rpartition("/")[0].replace("\\", "") in port_registers}
        result["clocks"][port] = {
            "sinks": len(sinks), "timed": len(arrivals),
            "macros": sum(1 for iterm in sinks if iterm.getInst().getMaster().isBlock()),
            "mean": mean, "min": arrivals[early], "max": arrivals[late], "early": early, "late": late,
            "port_registers": ports, "untimed": untimed[:5],
        }

    if args.slews:
        # Worst clock-pin slew of each net that drives sinks, and worst slew
        # at any input pin of each net of the tree
        result["slews"] = worst_slews(timing, tree, lambda part: part["sinks"])
        result["net_slews"] = worst_slews(timing, tree, lambda part: part["sinks"] + part["cells"] + part["loads"])
    return result


def worst_slews(timing, tree, pins_of):
    """[clock, net, kind, pins, worst slew (ps), worst pin] for each net of
    the tree with at least one of the pins that pins_of picks from it."""
    from openroad import Timing

    rows = []
    for port, nets in tree.items():
        for part in nets:
            pins = pins_of(part)
            if not pins:
                continue
            slews = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}":
                     timing.getPinSlew(iterm, Timing.Max) * 1e12 for iterm in pins}
            worst = max(slews, key=slews.get)
            rows.append([port, part["net"].getName(), part["kind"], len(slews), round(slews[worst], 2), worst])
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def layer_text(lengths, digits=1):
    return " ".join(f"{layer} {length:.{digits}f}" for layer, length in sorted(lengths.items())) or "-"


def slew_summary(rows_by_mode, limit):
    """Report lines: nets, nets over the limit and the worst pin in each mode
    and corner."""
    lines = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            rows = rows_by_mode[mode][corner]
            worst = max(rows, key=lambda row: row[4])
            over = sum(1 for row in rows if row[4] > limit)
            lines.append(f"{mode:6s} {name:6s} {len(rows):5d} {over:5d} {worst[4]:10.1f}  {worst[5]}")
    return lines


def write_report(path, odb_path, parasitics, results, slews, net_slews, routing):
    lines = ["Clock tree report", "=================", "",
             f"Database     {odb_path}", f"Parasitics   {parasitics}", "",
             CLASSES.format(access=ACCESS_UM), "",
             "1 Tree nets", "-----------", "",
             "Nets of each class, those typed CLOCK in the database, those with a Liberty register clock pin, and",
             "those that the global router holds to the clock layers (typed CLOCK, no register clock pin).", "",
             f"{'clock':8s} {'class':6s} {'nets':>6s} {'CLOCK':>6s} {'reg pin':>8s} {'clock layers':>13s}"]
    for port, kinds in results["typical"]["nets"].items():
        for kind, counts in sorted(kinds.items(), key=lambda item: ("trunk", "mixed", "leaf").index(item[0])):
            lines.append(f"{port:8s} {kind:6s} {counts[0]:6d} {counts[1]:6d} {counts[2]:8d} {counts[3]:13d}")

    lines += ["", "2 Insertion delay and skew", "--------------------------", "",
              f"{'clock':8s} {'corner':6s} {'sinks':>6s} {'timed':>6s} {'min (ps)':>9s} {'mean (ps)':>9s} "
              f"{'max (ps)':>9s} {'skew (ps)':>9s}  earliest, latest"]
    for corner, name in CORNERS.items():
        for port, entry in results[corner]["clocks"].items():
            if entry is None:
                lines.append(f"{port:8s} {name:6s} no sink timed")
                continue
            lines.append(f"{port:8s} {name:6s} {entry['sinks']:6d} {entry['timed']:6d} {entry['min']:9.1f} "
                         f"{entry['mean']:9.1f} {entry['max']:9.1f} {entry['max'] - entry['min']:9.1f}  "
                         f"{entry['early']}, {entry['late']}")

    lines += ["", "3 Port registers", "----------------", "",
              f"Arrival against the mean of the clock at each corner (target {PORT_TARGET_PS:g} ps, "
              f"sign-off {PORT_SIGNOFF_SHARE:.0%} of the clock's period).", ""]
    for port in results["slow"]["clocks"]:
        pins = sorted({pin for corner in CORNERS if results[corner]["clocks"].get(port)
                       for pin in results[corner]["clocks"][port]["port_registers"]})
        lines.append(f"{'clock':8s} {'register clock pin':60s} " + " ".join(f"{name + ' (ps)':>9s}"
                                                                          for name in CORNERS.values()))
        for pin in pins:
            values = [(results[corner]["clocks"].get(port) or {}).get("port_registers", {}).get(pin)
                      for corner in CORNERS]
            lines.append(f"{port:8s} {pin:60s} " + " ".join(f"{value:9.1f}" if value is not None else f"{'-':>9s}"
                                                            for value in values))
        lines.append("")

    lines += ["4 Clock-pin slew", "----------------", "",
              f"Worst slew at the sinks of the leaf and mixed nets in each mode and corner (limit "
              f"{LEAF_SLEW_MAX_PS:g} ps).", "",
              f"{'mode':6s} {'corner':6s} {'nets':>5s} {'over':>5s} {'worst (ps)':>10s}  worst pin"]
    lines += slew_summary(slews, LEAF_SLEW_MAX_PS)
    lines += ["", "Worst slew of each net at SS in func.", "",
              f"{'clock':8s} {'net':70s} {'kind':6s} {'sinks':>6s} {'slew (ps)':>9s}  worst pin"]
    for port, net, kind, count, slew, pin in sorted(slews["func"]["slow"], key=lambda row: -row[4]):
        lines.append(f"{port:8s} {net:70s} {kind:6s} {count:6d} {slew:9.1f}  {pin}")
    lines += ["", f"Worst slew at every input pin of each clock net (sinks, tree-cell inputs and clock-gate CLK",
              f"pins; limit {CLOCK_SLEW_MAX_PS:g} ps).", "",
              f"{'mode':6s} {'corner':6s} {'nets':>5s} {'over':>5s} {'worst (ps)':>10s}  worst pin"]
    lines += slew_summary(net_slews, CLOCK_SLEW_MAX_PS)
    lines += ["", f"Clock nets over {CLOCK_SLEW_MAX_PS:g} ps at SS in func.", "",
              f"{'clock':8s} {'net':70s} {'kind':6s} {'loads':>6s} {'slew (ps)':>9s}  worst pin"]
    for port, net, kind, count, slew, pin in sorted(net_slews["func"]["slow"], key=lambda row: -row[4]):
        if slew > CLOCK_SLEW_MAX_PS:
            lines.append(f"{port:8s} {net:70s} {kind:6s} {count:6d} {slew:9.1f}  {pin}")

    lines += ["", "5 Trunk routing", "---------------", ""]
    if routing is None:
        lines.append("No clock net has wires or global-route guides: the database is not routed.")
    else:
        if routing["source"] == "guides":
            lines += ["No clock net has wires. Lengths in this and the next sections are those of the global-route",
                      "guides, and a guide that the router marks as connected to a pin, or one within a gcell of a",
                      "pin, is counted as pin access.", ""]
        lines += [f"{'clock':8s} {'net':70s} {'kind':6s} {'wire by layer (um)':40s} pin access (um)"]
        for entry in routing["trunks"]:
            lines.append(f"{entry['clock']:8s} {entry['net']:70s} {entry['kind']:6s} "
                         f"{layer_text(entry['layers']) if entry['routed'] else 'not routed':40s} "
                         f"{layer_text(entry['access'], 2)}")

        lines += ["", "6 Trunk nets with wire off M6 and M7", "------------------------------------", "",
                  "Signal type as held in the database. The router column gives the layers that the global router",
                  "allows the net: the clock layers only for a net typed CLOCK with no register clock pin.",
                  f"Segments within {REGISTER_REACH_UM:g} um of a register clock pin of the net are counted as at "
                  "registers.", "",
                  f"{'clock':8s} {'net':70s} {'kind':6s} {'type':7s} {'reg pins':>8s} {'gate pins':>9s} "
                  f"{'router':14s} {'off-layer (um)':24s} {'segments':>8s} {'at regs':>7s}  longest, span (um)"]
        for entry in [entry for entry in routing["trunks"] if entry["outside"]]:
            off = {}
            for segment in entry["outside"]:
                off[segment[0]] = off.get(segment[0], 0.0) + segment[1]
            longest = max(entry["outside"], key=lambda segment: segment[1])
            span = (min(segment[2] for segment in entry["outside"]), min(segment[3] for segment in entry["outside"]),
                    max(segment[4] for segment in entry["outside"]), max(segment[5] for segment in entry["outside"]))
            lines.append(f"{entry['clock']:8s} {entry['net']:70s} {entry['kind']:6s} {entry['signal_type']:7s} "
                         f"{entry['register_clock_pins']:8d} {entry['gate_pins']:9d} {entry['router']:14s} "
                         f"{layer_text(off):24s} {len(entry['outside']):8d} "
                         f"{sum(1 for segment in entry['outside'] if segment[6]):7d}  "
                         f"{longest[0]} {longest[1]:.1f} at ({longest[2]:.1f}, {longest[3]:.1f}), "
                         f"({span[0]:.1f}, {span[1]:.1f}) to ({span[2]:.1f}, {span[3]:.1f})")

        lines += ["", "7 Leaf routing", "--------------", "",
                  f"{'clock':8s} {'net':70s} {'wire by layer (um)':40s} {'off M2-M5 (um)':>14s}  pin access (um)"]
        for entry in routing["leaves"]:
            off = sum(segment[1] for segment in entry["outside"])
            lines.append(f"{entry['clock']:8s} {entry['net']:70s} "
                         f"{layer_text(entry['layers']) if entry['routed'] else 'not routed':40s} {off:14.1f}  "
                         f"{layer_text(entry['access'], 2)}")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def judge_slews(verdict, rows_by_mode, limit, what, nets_text):
    """A verdict in each mode and corner on the worst slew of each net, with
    up to ten of the nets over the limit."""
    for mode in MODES:
        for corner, name in CORNERS.items():
            rows = rows_by_mode[mode][corner]
            slow_nets = sorted((row for row in rows if row[4] > limit), key=lambda row: -row[4])
            for port, net, kind, count, slew, pin in slow_nets[:10]:
                verdict.say(f"FAIL  {kind} net {net}: {what} slew {slew:.1f} ps in {mode} at {name} on {pin}")
            worst = max(rows, key=lambda row: row[4])
            verdict.judge(not slow_nets, f"{what} slew in {mode} at {name} at most {limit:g} ps "
                          f"({len(slow_nets)} of {len(rows)} {nets_text} above, worst {worst[4]:.1f} ps "
                          f"on {worst[5]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database with a built clock tree, routed for the layer report")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "canby_minv_func.sdc"))
    parser.add_argument("--shift-sdc", default=str(ROOT / "constraints" / "canby_minv_shift.sdc"),
                        help="second mode's SDC, read for the clock-pin slew only")
    parser.add_argument("--spef", help="parasitics; estimated from placement when absent")
    parser.add_argument("--work", default=str(BUILD / "clock_report"))
    parser.add_argument("--report", help="report file; clock_report.txt in the work folder when absent")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--corner", help=argparse.SUPPRESS)
    parser.add_argument("--clocks", help=argparse.SUPPRESS)
    parser.add_argument("--skip", help=argparse.SUPPRESS)
    parser.add_argument("--routing", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--slews", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if inside_openroad():
        write_result(measure(args))
        return

    verdict = Verdict("clock_report")
    odb_path = need_file(verdict, args.odb, "database").resolve()
    sdc = need_file(verdict, args.sdc, "SDC").resolve()
    shift_sdc = need_file(verdict, args.shift_sdc, "shift SDC").resolve()
    spef = need_file(verdict, args.spef, "SPEF").resolve() if args.spef else None
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Path(args.report) if args.report else work / "clock_report.txt"
    clock_ports = sdc_clocks(verdict, sdc)
    # Reset ports are bounded by set_max_delay without clock latency, and ports
    # held by case analysis carry no timing, so neither marks a port register.
    design = json.loads((ROOT / "design.json").read_text())
    skip = [entry["port"] for entry in [design.get("reset", {})] + design.get("more_resets", []) if "port" in entry]
    skip += re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?(\w+)\}?\]", sdc.read_text(), re.M)

    # One session a mode and corner, all at once
    sessions = {}
    for mode, mode_sdc in (("func", sdc), ("shift", shift_sdc)):
        for corner in CORNERS:
            arguments = ["--odb", odb_path, "--sdc", mode_sdc, "--corner", corner, "--clocks", ",".join(clock_ports),
                         "--skip", ",".join(skip), "--slews"] + (["--spef", spef] if spef else [])
            if mode == "func" and corner == "typical":
                arguments += ["--routing"]
            sessions[(mode, corner)] = arguments
    for (mode, corner), arguments in list(sessions.items()):
        result_path = work / f"{mode}_{corner}.json"
        if result_path.exists():
            result_path.unlink()
        env = dict(os.environ, **{INSIDE: "1", "OWN_CHECK_RESULT": str(result_path), "SIGNOFF_ROLE": corner})
        env.pop("COLUMNS", None)
        log = (work / f"{mode}_{corner}.log").open("w")
        command = ["openroad", "-python", "-no_splash", "-threads", "1", str(Path(__file__).resolve())]
        sessions[(mode, corner)] = (subprocess.Popen(command + [str(item) for item in arguments], stdout=log,
                                                     stderr=subprocess.STDOUT, env=env, cwd=ROOT), result_path, log)
    results = {}
    shift_results = {}
    for (mode, corner), (process, result_path, log) in sessions.items():
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            code = None
        log.close()
        if code != 0 or not result_path.is_file():
            for other, _, _ in sessions.values():
                other.kill()
            if code is None:
                verdict.stop(f"the {mode} {corner} session timed out after {args.timeout} s")
            for line in Path(log.name).read_text(errors="replace").splitlines()[-10:]:
                verdict.say(f"  | {line}")
            verdict.stop(f"the {mode} {corner} session failed with {code} (log {log.name})")
        (results if mode == "func" else shift_results)[corner] = json.loads(result_path.read_text())

    verdict.say(f"database {odb_path}")
    for port in results["typical"]["design_clocks"]:
        verdict.judge(port in clock_ports, f"clock port {port} has a clock in {sdc.name}")
    for mode, mode_sdc, mode_results in (("func", sdc, results), ("shift", shift_sdc, shift_results)):
        for corner, result in mode_results.items():
            if result["sdc_error"]:
                verdict.stop(f"{mode_sdc.name} not read at {CORNERS[corner]}: {result['sdc_error']}")
    slews = {"func": {corner: results[corner]["slews"] for corner in CORNERS},
             "shift": {corner: shift_results[corner]["slews"] for corner in CORNERS}}
    net_slews = {"func": {corner: results[corner]["net_slews"] for corner in CORNERS},
                 "shift": {corner: shift_results[corner]["net_slews"] for corner in CORNERS}}
    for mode in MODES:
        for corner in CORNERS:
            if not slews[mode][corner]:
                verdict.stop(f"no clock-pin slew read in {mode} at {CORNERS[corner]}")
            if not net_slews[mode][corner]:
                verdict.stop(f"no clock-net slew read in {mode} at {CORNERS[corner]}")

    routing = results["typical"]["routing"]
    routed = routing if routing["routed_nets"] else None
    parasitics = f"SPEF {spef}" if spef else "estimated from placement"
    report.parent.mkdir(parents=True, exist_ok=True)
    write_report(report, odb_path, parasitics, results, slews, net_slews, routed)
    (report.with_suffix(".json")).write_text(json.dumps({"database": str(odb_path), "sdc": str(sdc),
                                                        "shift_sdc": str(shift_sdc), "parasitics": parasitics,
                                                        "corners": results, "shift_corners": shift_results},
                                                       indent=1))

    counts = ", ".join(f"{port} " + ", ".join(f"{kinds.get(kind, [0])[0]} {kind}" for kind in ("trunk", "mixed", "leaf"))
                       for port, kinds in results["typical"]["nets"].items())
    verdict.say(f"tree nets: {counts} (mixed nets drive buffers and registers and are held to the trunk layers)")
    tree = verdict.judge(results["slow"]["tree"], f"clock tree built (largest clock-net fanout "
                         f"{results['slow']['fanout']}, at most {TREE_FANOUT_MAX})")
    if tree:
        verdict.say(f"parasitics {parasitics}, clocks propagated")

    # Insertion delay, skew and port registers
    for corner in CORNERS if tree else ():
        for clock, entry in results[corner]["clocks"].items():
            if entry is None:
                verdict.judge(False, f"{clock} {corner}: no register clock pin is timed")
                continue
            skew = entry["max"] - entry["min"]
            verdict.say(f"{clock} {corner}: insertion delay {entry['min']:.1f} to {entry['max']:.1f} ps, "
                        f"mean {entry['mean']:.1f} ps, {entry['timed']} sinks")
            verdict.judge(entry["timed"] == entry["sinks"],
                          f"{clock} {corner}: {entry['timed']} of {entry['sinks']} clock pins timed"
                          + (f" (not {', '.join(entry['untimed'])})" if entry["untimed"] else ""))
            verdict.judge(skew <= SKEW_MAX_PS, f"{clock} {corner}: skew {skew:.1f} ps (at most {SKEW_MAX_PS:g}), "
                          f"earliest {entry['early']}, latest {entry['late']}")
            ports = entry["port_registers"]
            if ports:
                worst = max(ports, key=lambda pin: abs(ports[pin]))
                beyond = sum(1 for value in ports.values() if abs(value) > PORT_TARGET_PS)
                verdict.judge(beyond == 0, f"{clock} {corner}: port registers within {abs(ports[worst]):.1f} ps "
                              f"of the mean (at most {PORT_TARGET_PS:g}), {beyond} of {len(ports)} beyond, "
                              f"worst {worst}")
        means = {clock: entry["mean"] for clock, entry in results[corner]["clocks"].items() if entry}
        if len(means) > 1:
            verdict.say(f"info  {corner} mean arrivals " + ", ".join(f"{clock} {mean:.1f} ps" for clock, mean in means.items())
                        + f", apart by {max(means.values()) - min(means.values()):.1f} ps")

    if tree:
        # Clock-pin slew, then clock-net slew at every input pin of the
        # tree, in each mode and corner
        judge_slews(verdict, slews, LEAF_SLEW_MAX_PS, "clock-pin", "leaf and mixed nets")
        judge_slews(verdict, net_slews, CLOCK_SLEW_MAX_PS, "clock-net", "clock nets")

    # Trunk layers
    if routed is None:
        verdict.judge(False, "no routed database: no clock net has wires or global-route guides")
        verdict.say(f"report {report}")
        verdict.finish()
    shapes = "wire"
    access = f"within {ACCESS_UM:g} um of a pin"
    if routing["source"] == "guides":
        access = "at a pin or within a gcell of one"
        verdict.judge(False, "no routed database: no clock net has wires, so the layers below are read from the "
                             "global-route guides")
        shapes = "guides"
    trunks = routing["trunks"]
    unrouted = [entry["net"] for entry in trunks + routing["leaves"] if not entry["routed"]]
    verdict.judge(not unrouted, f"every tree net routed ({len(unrouted)} of {len(trunks) + len(routing['leaves'])} "
                  f"without {shapes})")
    outside = [entry for entry in trunks if entry["outside"]]
    for entry in sorted(outside, key=lambda entry: -sum(segment[1] for segment in entry["outside"]))[:10]:
        layer, length, x, y = max(entry["outside"], key=lambda segment: segment[1])[:4]
        verdict.say(f"FAIL  {entry['kind']} net {entry['net']} ({entry['signal_type']}, "
                    f"{entry['register_clock_pins']} register pins): {len(entry['outside'])} segments off M6/M7, "
                    f"longest {layer} {length} um at ({x}, {y})")
    mixed = sum(1 for entry in outside if entry["kind"] == "mixed")
    verdict.judge(not outside, f"trunk wire on M6 and M7 only ({len(outside)} of {len(trunks)} trunk nets have "
                  f"{shapes} elsewhere, {mixed} of them mixed; pin access {access} is allowed)")

    # Leaf layers
    leaves = routing["leaves"]
    totals = {}
    for entry in leaves:
        for layer, length in entry["layers"].items():
            totals[layer] = totals.get(layer, 0.0) + length
    verdict.say(f"info  leaf {shapes} by layer (um): {layer_text(totals)}")
    off = [entry for entry in leaves if entry["outside"]]
    for entry in sorted(off, key=lambda entry: -sum(segment[1] for segment in entry["outside"]))[:10]:
        verdict.say(f"FAIL  leaf net {entry['net']}: {sum(segment[1] for segment in entry['outside']):.1f} um "
                    f"off M2 to M5, on {', '.join(sorted({segment[0] for segment in entry['outside']}))}")
    verdict.judge(not off, f"leaf wire on M2 to M5 only ({len(off)} of {len(leaves)} leaf nets have {shapes} elsewhere)")
    verdict.say(f"report {report}")
    verdict.finish()


if __name__ == "__main__":
    main()
