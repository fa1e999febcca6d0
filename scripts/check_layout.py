#!/usr/bin/env python3
"""Holds the routed and finished rxd layout to the flow's own gates.

Reads the reports that the route and finish stages write and fails on a
router violation, a fault left in the final wiring check, an antenna
violation, an unrouted net, a supply fault, an illegal placement, a timing
endpoint without a check, or negative slack on extracted wires, unless the
project's pending list holds a row layout_CHECK for it.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_pending, report_results  # noqa: E402

CHECKS = ["router", "final_drc", "antenna", "wires", "unrouted", "names", "supply",
          "placement", "endpoints", "slack"]

# Input bits that the design does not read (the interface specification's
# pixel word, bits [62:61] reserved); they are endpoints of nothing
UNREAD_INPUTS = {"pix_data[61]", "pix_data[62]"}

# The timing section that counts: the last one that the route stage writes
EXTRACTED_SECTION = "after detailed route, extracted wires"
SCENES = ["func_slow", "func_fast", "capture_slow", "capture_fast"]


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def read_figures(path):
    """Lines 'name value' of the finish stage's layout_checks.rpt."""
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not re.fullmatch(r"-?\d+", words[1]):
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
        figures[words[0]] = int(words[1])
    return figures


def figure(figures, name):
    if name not in figures:
        raise CheckError(f"the finish stage wrote no figure {name}")
    return figures[name]


def check_router(reports, figures):
    # The last routing stage's summary, and that of the ECO's second routing
    # pass where one was run
    count = 0
    names = ["route_summary.rpt"]
    if os.path.exists(os.path.join(reports, "eco", "route_summary_upper.rpt")):
        names.append("route_summary_upper.rpt")
    for name in names:
        text = read_text(os.path.join(reports, "eco", name))
        found = re.search(r"^detailed route violations: (\d+)$", text, re.M)
        if not found:
            raise CheckError(f"{name} has no count of violations")
        count += int(found.group(1))
    return count == 0, f"{count} violations left by the detailed router ({' and '.join(names)})"


def check_final_drc(reports, figures):
    text = read_text(os.path.join(reports, "finish", "final_drc.rpt"))
    count = len(re.findall(r"^\s*violation type:", text, re.M))
    lines = len([line for line in text.splitlines() if line.strip()])
    if count == 0 and lines:
        raise CheckError(f"final_drc.rpt has {lines} lines but no violation that could be read")
    return count == 0, f"{count} violations in the router's check of the final wiring"


def check_antenna(reports, figures):
    count = figure(figures, "antenna_violations")
    return count == 0, f"{count} nets over the antenna ratio"


def check_wires(reports, figures):
    count = figure(figures, "wiring_faults")
    return count == 0, f"{count} opens, dead ends, rings or joints in the wiring"


def check_unrouted(reports, figures):
    count = figure(figures, "unrouted_nets")
    return count == 0, f"{count} signal nets of two or more pins without a wire"


def check_names(reports, figures):
    count = figure(figures, "name_clashes")
    return count == 0, f"{count} nets named like a cell"


def check_supply(reports, figures):
    faults = [figure(figures, f"supply_faults_{net}") for net in ("VDD", "VSS")]
    return sum(faults) == 0, f"VDD {'faults' if faults[0] else 'joined'}, VSS {'faults' if faults[1] else 'joined'}"


def check_placement(reports, figures):
    count = figure(figures, "placement_faults")
    return count == 0, "placement legal" if count == 0 else "check_placement found faults"


def read_setup_warnings(path):
    """Warnings of check_setup -verbose: {title: [names]}."""
    warnings = {}
    title = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        found = re.match(r"^Warning: There (?:is|are) (\d+) (.+?)\.?$", line)
        if found:
            title = found.group(2)
            warnings[title] = (int(found.group(1)), [])
        elif line.startswith("  ") and title is not None:
            warnings[title][1].append(line.strip())
        elif line.strip():
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
    for title, (count, names) in warnings.items():
        if count != len(names):
            raise CheckError(f"{path}: '{title}' counts {count} but lists {len(names)}")
    return warnings


def check_endpoints(reports, figures):
    warnings = read_setup_warnings(os.path.join(reports, "finish", "check_setup.rpt"))
    faults = []
    excused = 0
    for title, (count, names) in warnings.items():
        if title.startswith("unconstrained endpoint"):
            left = [name for name in names if name not in UNREAD_INPUTS]
            excused += count - len(left)
            if left:
                faults.append(f"{len(left)} {title}: {', '.join(left[:5])}")
        else:
            faults.append(f"{count} {title}: {', '.join(names[:5])}")
    text = "; ".join(faults) if faults else "no gaps in the constraints"
    return not faults, text + f" ({excused} unread input pins not counted)"


def check_slack(reports, figures):
    text = read_text(os.path.join(reports, "eco", "timing.rpt"))
    sections = text.split(EXTRACTED_SECTION)
    if len(sections) < 2:
        raise CheckError(f"timing.rpt has no section '{EXTRACTED_SECTION}'")
    rows = {}
    for line in sections[-1].splitlines():
        words = line.split()
        if len(words) == 5 and words[0] in SCENES:
            rows[words[0]] = [float(word) for word in words[1:]]
    missing = [scene for scene in SCENES if scene not in rows]
    if missing:
        raise CheckError(f"timing.rpt lacks the scenes {', '.join(missing)}")
    setup = min(row[0] for row in rows.values())
    hold = min(row[2] for row in rows.values())
    return setup >= 0 and hold >= 0, f"worst setup {setup:+.3f} ns, worst hold {hold:+.3f} ns over {len(rows)} scenes"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", default="build/rxd/reports")
    parser.add_argument("--pending", default="signoff/pending",
                        help="rows layout_CHECK excuse a failing check, as signoff's pending list does")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    arguments = parser.parse_args()

    selected = [name for name in arguments.only.split(",") if name]
    for name in selected:
        if name not in CHECKS:
            parser.error(f"unknown check {name}")

    pending = read_pending(arguments.pending)
    figures = None
    figures_error = None
    try:
        figures = read_figures(os.path.join(arguments.reports, "finish", "layout_checks.rpt"))
    except CheckError as error:
        figures_error = str(error)

    results = []
    for name in selected:
        try:
            if figures is None and name not in ("router", "final_drc", "slack", "endpoints"):
                raise CheckError(figures_error)
            passed, text = globals()[f"check_{name}"](arguments.reports, figures or {})
        except (CheckError, ValueError) as error:
            passed, text = False, f"can't run: {error}"
        results.append((name, passed, text))
    return report_results("layout", results, pending, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
