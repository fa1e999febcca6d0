#!/usr/bin/env python3
"""Port timing of a small top around a block's timing model against the routed block's own, at one corner."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_pending, report_results  # noqa: E402

# Port groups that must be timed, each with the figures it must have
GROUPS = {
    "pix_data": ("setup", "hold"),
    "pix_valid": ("setup", "hold"),
    "pix_ready": ("clock_to_out_max", "clock_to_out_min"),
    "score_data": ("clock_to_out_max", "clock_to_out_min"),
    "score_valid": ("clock_to_out_max", "clock_to_out_min"),
    "score_ready": ("setup", "hold"),
    "scan_in": ("setup", "hold"),
    "scan_out": ("clock_to_out_max", "clock_to_out_min"),
    "rst_core_n": ("setup",),
    "rst_mem_n": ("setup",),
}
KINDS = ("setup", "hold", "clock_to_out_max", "clock_to_out_min")


class CheckError(Exception):
    pass


# Lines 'PORT KIND CLOCK VALUE' of scripts/port_timing.tcl, in ns
def read_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[1] not in KINDS or not re.fullmatch(r"-?\d+(\.\d+)?", words[3]):
                raise CheckError(f"{path}:{number}: unreadable line '{line.strip()}'")
            figures[(words[0], words[1])] = (words[2], float(words[3]))
    if not figures:
        raise CheckError(f"{path} holds no figure")
    return figures


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="figures of the routed block")
    parser.add_argument("--model", required=True, help="figures of the top around the model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance-pct", type=float, default=3.0,
                        help="largest difference, in percent of the block's figure")
    parser.add_argument("--floor-ns", type=float, default=0.01,
                        help="difference that always passes, for figures near zero")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    results = []
    try:
        block = read_figures(args.block)
        model = read_figures(args.model)
        # Each figure of the block matched by the model, and none in the model alone
        rows = {}
        faults = []
        for key in sorted(set(block) | set(model)):
            port, kind = key
            if key not in model:
                faults.append(f"{port} {kind}: the model gives none, the block {block[key][1]:.3f} ns")
                continue
            if key not in block:
                faults.append(f"{port} {kind}: the block has none, the model gives {model[key][1]:.3f} ns")
                continue
            (clock, ours), (model_clock, theirs) = block[key], model[key]
            difference = theirs - ours
            allowed = max(args.tolerance_pct / 100.0 * abs(ours), args.floor_ns)
            if model_clock != clock:
                faults.append(f"{port} {kind}: against {model_clock} in the model, {clock} in the block")
            elif abs(difference) > allowed:
                faults.append(f"{port} {kind}: model {theirs:.4f} ns, block {ours:.4f} ns, "
                              f"{difference:+.4f} ns beyond {allowed:.4f}")
            row = rows.setdefault((group_of(port), kind, clock), [None, None, 0.0, 0.0, 0])
            worse = min if kind == "clock_to_out_min" else max
            row[0] = ours if row[0] is None else worse(row[0], ours)
            row[1] = theirs if row[1] is None else worse(row[1], theirs)
            if abs(difference) >= abs(row[2]):
                row[2] = difference
                row[3] = 100.0 * difference / abs(ours) if ours else 0.0
            row[4] += 1

        # Every group that the interface names is timed
        timed = {(group, kind) for group, kind, _ in rows}
        missing = [f"{group} {kind}" for group, kinds in GROUPS.items() for kind in kinds
                   if (group, kind) not in timed]

        print(f"port timing at {args.corner}: worst figure of each group, ns")
        print(f"  {'ports':12} {'figure':17} {'clock':9} {'count':>5} {'block':>8} {'model':>8} "
              f"{'largest difference':>20}")
        for (group, kind, clock), (ours, theirs, difference, percent, count) in sorted(rows.items()):
            print(f"  {group:12} {kind:17} {clock:9} {count:5d} {ours:8.3f} {theirs:8.3f} "
                  f"{difference:+9.4f} ({percent:+.2f}%)")
        figures = sum(row[4] for row in rows.values())
        tolerance = f"within {args.tolerance_pct:g}% or {args.floor_ns * 1000:g} ps"
        results.append(("coverage", not missing,
                        f"{len(rows)} groups of figures" if not missing else "no figure for " + ", ".join(missing)))
        results.append(("figures", not faults,
                        f"{figures} figures {tolerance}" if not faults
                        else f"{len(faults)} of {len(set(block) | set(model))} figures differ, first {faults[0]}"))
        for fault in faults[1:10]:
            print(f"     {fault}")
    except CheckError as error:
        results.append(("read", False, f"cannot be compared: {error}"))

    sys.exit(report_results(f"port_timing_{args.corner}", results, read_pending(args.pending), args.pending))


if __name__ == "__main__":
    main()
