#!/usr/bin/env python3
# ============================================================================
# views_read.py : delivered SDCs read back against the project SDC
# ============================================================================
# Each file holds the worst port slacks of one mode and corner, printed by
# flow/deliver_sdc.tcl twice: with the project SDC on the final database
# ("project") and with the delivered SDC read from the hand-off set alone
# ("delivered"). Every slack must be present in both and agree within 1 ps.
# A missing file, an unparsed line or a missing figure fails.

import re
import sys
from pathlib import Path

TOLERANCE_PS = 1.0
LINE = re.compile(r"^deliver: (project|delivered) (max|min) slack, (inputs|outputs): (-?[0-9.]+|none) ps$")
KEYS = [(side, label) for side in ("max", "min") for label in ("inputs", "outputs")]


def check(path):
    """Return a list of failure messages for one read-back file."""
    if not path.is_file():
        return [f"{path}: missing"]
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line.strip())
        if not match:
            return [f"{path}:{number}: unparsed line: {line!r}"]
        step, side, label, value = match.groups()
        slacks[(step, side, label)] = value
    failures = []
    for side, label in KEYS:
        project = slacks.get(("project", side, label))
        delivered = slacks.get(("delivered", side, label))
        if project is None or delivered is None:
            failures.append(f"{path.name}: {side} {label}: missing figure (project {project}, delivered {delivered})")
        elif project == "none" or delivered == "none":
            if project != delivered:
                failures.append(f"{path.name}: {side} {label}: project {project}, delivered {delivered}")
        elif abs(float(project) - float(delivered)) > TOLERANCE_PS:
            failures.append(f"{path.name}: {side} {label}: project {project} ps, delivered {delivered} ps")
    return failures


def main(argv):
    if not argv:
        print("views_read: FAIL no read-back files given")
        return 1
    bad = 0
    for name in argv:
        failures = check(Path(name))
        for failure in failures:
            print(f"views_read: FAIL {failure}")
        if failures:
            bad += 1
        else:
            print(f"views_read: pass {Path(name).name}")
    print(f"views_read: {'FAIL' if bad else 'PASS'} {len(argv) - bad} of {len(argv)} mode and corner files agree within {TOLERANCE_PS:g} ps")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
