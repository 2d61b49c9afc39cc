#!/usr/bin/env python3
# ============================================================================
# eol_timing_report.py : end-of-life setup and hold by mode and corner
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from own_common import (BUILD, INSIDE, KIT, ROOT, TREE_FANOUT_MAX, Verdict, clock_network,  # noqa: E402
                        graded_libraries, inside_openroad, need_file, open_database, sdc_clocks, tcl, write_result)

MODES = {
    "func": ROOT / "constraints" / "canby_minv_func.sdc",
    "shift": ROOT / "constraints" / "canby_minv_shift.sdc",
}
# Setup at SS carries the end-of-life derate from the SDC. Hold is signed
# unaged, so at SS the SDC's late derates are set back to plain OCV.
CHECKS = [("slow", "setup"), ("slow", "hold"), ("fast", "hold")]
UNAGED_CELL_LATE = 1.05
UNAGED_MACRO_LATE = 1.10
MACROS = "*/fakeram7_256x34 */fakeregfile_128x64"
WORST_PATHS = 5
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


# ----------------------------------------------------------------------------
# Session inside openroad: one mode at one corner
# ----------------------------------------------------------------------------
def measure(args):
    design, block = open_database(args.odb)
    unplaced = sum(1 for inst in block.getInsts() if inst.getPlacementStatus() in ("NONE", "UNPLACED"))
    result = {"unplaced": unplaced, "checks": {}}
    if unplaced:
        return result

    for lib in graded_libraries(args.corner):
        tcl(design, f"read_liberty {lib}")
    network = clock_network(design, block, args.clocks.split(","))
    result["fanout"] = max(parts["fanout"] for parts in network.values())
    result["propagated"] = result["fanout"] <= TREE_FANOUT_MAX
    tcl(design, f"source {KIT}/setRC.tcl")
    if result["propagated"]:
        tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {args.sdc}")
    if result["propagated"]:
        tcl(design, "set_propagated_clock [all_clocks]")
    if args.spef:
        tcl(design, f"read_spef {args.spef}")
    else:
        tcl(design, "estimate_parasitics -placement")

    for corner, check in CHECKS:
        if corner != args.corner:
            continue
        if corner == "slow" and check == "hold":
            tcl(design, f"set_timing_derate -cell_delay -late {UNAGED_CELL_LATE}")
            tcl(design, f"if {{[llength [get_lib_cells -quiet {{{MACROS}}}]]}} "
                        f"{{set_timing_derate -cell_delay -late {UNAGED_MACRO_LATE} [get_lib_cells {{{MACROS}}}]}}")
        side = "max" if check == "setup" else "min"
        worst = float(tcl(design, f"sta::time_sta_ui [sta::worst_slack_cmd {side}]"))
        total = float(tcl(design, f"sta::time_sta_ui [sta::total_negative_slack_cmd {side}]"))
        violations = int(tcl(design, f"sta::endpoint_violation_count {side}"))
        paths = []
        listing = tcl(design, f"join [lmap path [find_timing_paths -path_delay {side} -group_path_count {WORST_PATHS} "
                              "-endpoint_path_count 1 -sort_by_slack] {list [get_property $path slack] "
                              "[get_full_name [get_property $path startpoint]] "
                              "[get_full_name [get_property $path endpoint]]}] \"\\n\"")
        for line in listing.splitlines():
            slack, start, end = line.split()
            paths.append([float(slack), start.strip("{}"), end.strip("{}")])
        result["checks"][check] = {"wns": worst, "tns": total, "violations": violations, "paths": paths}
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed, clock-tree or routed database")
    parser.add_argument("--spef", help="extracted parasitics; estimated from placement when absent")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC", help="modes to time in place of func and shift")
    parser.add_argument("--report", default=str(BUILD / "eol_timing.txt"))
    parser.add_argument("--work", default=str(BUILD / "eol_timing"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one thread each")
    parser.add_argument("--corner", help=argparse.SUPPRESS)
    parser.add_argument("--sdc", help=argparse.SUPPRESS)
    parser.add_argument("--clocks", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if inside_openroad():
        write_result(measure(args))
        return

    verdict = Verdict("eol_timing_report")
    odb_path = need_file(verdict, args.odb, "database").resolve()
    spef = need_file(verdict, args.spef, "SPEF").resolve() if args.spef else None
    modes = dict(MODES)
    if args.mode:
        modes = {}
        for entry in args.mode:
            name, _, sdc = entry.partition("=")
            modes[name] = Path(sdc)
    for name, sdc in modes.items():
        modes[name] = need_file(verdict, sdc, f"SDC of mode {name}").resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Sessions
    jobs = [(mode, corner) for mode in modes for corner in ("slow", "fast")]
    results = {}
    running = []
    while jobs or running:
        while jobs and len(running) < max(1, args.jobs):
            mode, corner = jobs.pop(0)
            result_path = work / f"{mode}_{corner}.json"
            if result_path.exists():
                result_path.unlink()
            arguments = ["--odb", odb_path, "--corner", corner, "--sdc", modes[mode],
                         "--clocks", ",".join(sdc_clocks(verdict, modes[mode]))]
            arguments += ["--spef", spef] if spef else []
            env = dict(os.environ, **{INSIDE: "1", "OWN_CHECK_RESULT": str(result_path), "SIGNOFF_ROLE": corner})
            env.pop("COLUMNS", None)
            log = (work / f"{mode}_{corner}.log").open("w")
            command = ["openroad", "-python", "-no_splash", "-threads", "1", str(Path(__file__).resolve())]
            process = subprocess.Popen(command + [str(item) for item in arguments], stdout=log,
                                       stderr=subprocess.STDOUT, env=env, cwd=ROOT)
            running.append((mode, corner, process, result_path, log))
        mode, corner, process, result_path, log = running.pop(0)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            verdict.stop(f"{mode} at {CORNER_NAMES[corner]} timed out after {args.timeout} s")
        log.close()
        if code != 0 or not result_path.is_file():
            for line in Path(log.name).read_text(errors="replace").splitlines()[-10:]:
                verdict.say(f"  | {line}")
            verdict.stop(f"{mode} at {CORNER_NAMES[corner]} failed with {code} (log {log.name})")
        results[(mode, corner)] = json.loads(result_path.read_text())

    if any(result["unplaced"] for result in results.values()):
        verdict.stop(f"the database is not placed ({next(iter(results.values()))['unplaced']} instances unplaced)")

    # Report
    propagated = all(result["propagated"] for result in results.values())
    if propagated != any(result["propagated"] for result in results.values()):
        verdict.stop("the sessions disagree on whether the clock tree is built")
    parasitics = f"SPEF {spef}" if spef else "estimated from placement"
    clocks = "propagated" if propagated else "ideal (no clock tree yet)"
    lines = [
        "End-of-life timing",
        "",
        f"Database     {odb_path}",
        f"Parasitics   {parasitics}",
        f"Clocks       {clocks}",
        "Setup        SS, late cell derate 1.1235 (1.07 end of life on 5% OCV), SRAM 1.177",
        f"Hold         SS and FF, unaged (late cell derate {UNAGED_CELL_LATE:g}, SRAM {UNAGED_MACRO_LATE:g})",
        "",
        f"{'mode':6s} {'corner':6s} {'check':6s} {'WNS (ps)':>10s} {'TNS (ps)':>12s} {'failing':>8s}",
    ]
    rows = []
    for mode in modes:
        for corner, check in CHECKS:
            entry = results[(mode, corner)]["checks"].get(check)
            if entry is None:
                verdict.stop(f"no {check} result for {mode} at {CORNER_NAMES[corner]}")
            rows.append((mode, corner, check, entry))
            lines.append(f"{mode:6s} {CORNER_NAMES[corner]:6s} {check:6s} {entry['wns']:10.1f} {entry['tns']:12.1f} "
                         f"{entry['violations']:8d}")
    for mode, corner, check, entry in rows:
        lines += ["", f"Worst {check} paths, {mode} at {CORNER_NAMES[corner]}",
                  f"{'slack (ps)':>10s}  {'startpoint':50s} endpoint"]
        lines += [f"{slack:10.1f}  {start:50s} {end}" for slack, start, end in entry["paths"]]
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")

    verdict.say(f"database {odb_path}")
    verdict.say(f"parasitics {parasitics}, clocks {clocks}")
    for mode, corner, check, entry in rows:
        verdict.judge(entry["wns"] >= 0.0, f"{mode:6s} {CORNER_NAMES[corner]} {check:5s}  WNS {entry['wns']:8.1f} ps  "
                      f"TNS {entry['tns']:10.1f} ps  {entry['violations']} failing endpoints")
    verdict.say(f"report {report}")
    verdict.finish()


if __name__ == "__main__":
    main()
