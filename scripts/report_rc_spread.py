#!/usr/bin/env python3
"""How the kit's spread of wire resistance moves the routed block's setup and hold slack.

A report, not a sign-off check: the slacks come from the layout tool's own
timer (scripts/rc_spread.tcl) on the views' parasitics and on copies with the
resistance scaled, and only their changes against the nominal resistance are
the result. A missing or unreadable figure file ends it with exit status 2.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

NUMBER = r"-?\d+(?:\.\d+)?"
LINE = re.compile(rf"(\S+) (\S+) (\S+) setup ({NUMBER}) ({NUMBER}) (\d+) hold ({NUMBER}) ({NUMBER}) (\d+)")


class CheckError(Exception):
    pass


def read_figures(paths):
    """(mode, corner, rc) to {"setup": (wns, tns, failing), "hold": ...}, one line a file."""
    figures = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no figures {path}")
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if len(lines) != 1:
            raise CheckError(f"{path}: {len(lines)} lines, one expected")
        match = LINE.fullmatch(lines[0])
        if not match:
            raise CheckError(f"{path}: unreadable line '{lines[0]}'")
        mode, corner, rc = match.group(1, 2, 3)
        figures[(mode, corner, rc)] = {
            "setup": (float(match.group(4)), float(match.group(5)), int(match.group(6))),
            "hold": (float(match.group(7)), float(match.group(8)), int(match.group(9))),
        }
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", nargs="+", help="files of scripts/rc_spread.tcl")
    parser.add_argument("--nominal", required=True, help="name of the parasitics with the nominal resistance")
    args = parser.parse_args()
    try:
        figures = read_figures(args.figures)
        modes = sorted({mode for mode, _, _ in figures})
        corners = sorted({corner for _, corner, _ in figures})
        spreads = sorted({rc for _, _, rc in figures} - {args.nominal})
        if not spreads:
            raise CheckError("no parasitics other than the nominal ones")
        missing = [f"{mode} {corner} {rc}" for mode in modes for corner in corners
                   for rc in [args.nominal] + spreads if (mode, corner, rc) not in figures]
        if missing:
            raise CheckError(f"no figures for {', '.join(missing)}")
    except CheckError as error:
        print(f"ERROR {error}")
        return 2

    print("slack on the layout tool's timer (ns): worst, total negative, failing endpoints;")
    print(f"in brackets the change against {args.nominal}")
    print(f"  {'mode':8} {'corner':16} {'kind':5} {args.nominal:>22}" + "".join(f" {rc:>32}" for rc in spreads))
    largest = {}
    for mode in modes:
        for corner in corners:
            for kind in ("setup", "hold"):
                base = figures[(mode, corner, args.nominal)][kind]
                cells = [f"{base[0]:+8.4f} {base[1]:8.3f} {base[2]:4d}"]
                for rc in spreads:
                    wns, tns, failing = figures[(mode, corner, rc)][kind]
                    change = wns - base[0]
                    cells.append(f"{wns:+8.4f} {tns:8.3f} {failing:4d} ({change:+.4f})")
                    key = (corner, kind)
                    if key not in largest or change < largest[key][0]:
                        largest[key] = (change, f"{mode} on {rc}, {wns:+.4f} against {base[0]:+.4f}")
                print(f"  {mode:8} {corner:16} {kind:5} " + " ".join(cells))
    print("largest loss of worst slack at each corner:")
    for (corner, kind), (change, where) in sorted(largest.items()):
        print(f"  {corner:16} {kind:5} {change * 1000:+6.1f} ps ({where})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
