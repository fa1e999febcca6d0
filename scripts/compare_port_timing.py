#!/usr/bin/env python3
"""Port timing of a small top around a block's timing model against the routed block's own, at one corner."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_pending, report_results  # noqa: E402

# Port groups that must be timed in each mode, each with the figures it must have
GROUPS = {
    "func": {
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
    },
    "shift": {
        "scan_in": ("setup", "hold"),
        "scan_out": ("clock_to_out_max", "clock_to_out_min"),
        "rst_core_n": ("setup", "hold"),
        "rst_mem_n": ("setup", "hold"),
    },
    "capture": {
        "pix_data": ("setup", "hold"),
        "pix_valid": ("setup", "hold"),
        "pix_ready": ("clock_to_out_max", "clock_to_out_min"),
        "score_data": ("clock_to_out_max", "clock_to_out_min"),
        "score_valid": ("clock_to_out_max", "clock_to_out_min"),
        "score_ready": ("setup", "hold"),
        "scan_out": ("clock_to_out_max", "clock_to_out_min"),
        "rst_core_n": ("setup", "hold"),
        "rst_mem_n": ("setup", "hold"),
    },
}
KINDS = ("setup", "hold", "clock_to_out_max", "clock_to_out_min")
NUMBER = re.compile(r"-?\d+(\.\d+)?(e-?\d+)?")


class CheckError(Exception):
    pass


# A clock slew of one figure, or A/B for the two clock ports apart
CLOCK_SLEW = re.compile(r"-?\d+(\.\d+)?(e-?\d+)?(/-?\d+(\.\d+)?(e-?\d+)?)*")


def clock_slew_key(word):
    return tuple(float(part) for part in word.split("/"))


def slew_text(key):
    return "/".join(f"{part:g}" for part in key)


# Lines 'CLOCK_SLEW DATA_SLEW LOAD PORT KIND CLOCK VALUE' of scripts/port_timing.tcl, in ns and pF
def read_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if (len(words) != 7 or words[4] not in KINDS or not CLOCK_SLEW.fullmatch(words[0])
                    or not all(NUMBER.fullmatch(word) for word in words[1:3] + [words[6]])):
                raise CheckError(f"{path}:{number}: unreadable line '{line.strip()}'")
            clock_slew = clock_slew_key(words[0])
            data_slew, load = (float(word) for word in words[1:3])
            # An input's figure hangs on the two slews, an output's on the clock slew and the load
            point = (clock_slew, data_slew if words[4] in ("setup", "hold") else load)
            figures[(words[3], words[4], point)] = (words[5], float(words[6]))
    if not figures:
        raise CheckError(f"{path} holds no figure")
    return figures


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="figures of the routed block")
    parser.add_argument("--model", required=True, help="figures of the top around the model")
    parser.add_argument("--mode", required=True, choices=sorted(GROUPS))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--name", default="port_timing", help="name of the check, before mode and corner")
    parser.add_argument("--block-label", default="block")
    parser.add_argument("--model-label", default="model")
    parser.add_argument("--tolerance-pct", type=float, default=3.0,
                        help="largest difference, in percent of the block's figure")
    parser.add_argument("--floor-ns", type=float, default=0.01,
                        help="difference that always passes, for figures near zero")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    ours_label, theirs_label = args.block_label, args.model_label

    results = []
    try:
        block = read_figures(args.block)
        model = read_figures(args.model)
        # Each figure of the block matched by the model, and none in the model alone
        rows = {}
        points = {}
        faults = []
        for key in sorted(set(block) | set(model)):
            port, kind, point = key
            where = f"{port} {kind} at {slew_text(point[0])} ns clock slew, " + (
                f"{point[1]:g} ns data slew" if kind in ("setup", "hold") else f"{point[1]:g} pF")
            if key not in model:
                faults.append(f"{where}: the {theirs_label} gives none, the {ours_label} {block[key][1]:.3f} ns")
                continue
            if key not in block:
                faults.append(f"{where}: the {ours_label} has none, the {theirs_label} gives {model[key][1]:.3f} ns")
                continue
            (clock, ours), (model_clock, theirs) = block[key], model[key]
            difference = theirs - ours
            allowed = max(args.tolerance_pct / 100.0 * abs(ours), args.floor_ns)
            if model_clock != clock:
                faults.append(f"{where}: against {model_clock} in the {theirs_label}, {clock} in the {ours_label}")
            elif abs(difference) > allowed:
                faults.append(f"{where}: {theirs_label} {theirs:.4f} ns, {ours_label} {ours:.4f} ns, "
                              f"{difference:+.4f} ns beyond {allowed:.4f}")
            row = rows.setdefault((group_of(port), kind, clock), [None, None, 0.0, 0.0, 0, None])
            worse = min if kind == "clock_to_out_min" else max
            row[0] = ours if row[0] is None else worse(row[0], ours)
            row[1] = theirs if row[1] is None else worse(row[1], theirs)
            if abs(difference) >= abs(row[2]):
                row[2] = difference
                row[3] = 100.0 * difference / abs(ours) if ours else 0.0
                row[5] = point
            row[4] += 1
            side = "inputs" if kind in ("setup", "hold") else "outputs"
            cell = points.setdefault((side, point), [0.0, ""])
            if abs(difference) >= abs(cell[0]):
                cell[0] = difference
                cell[1] = f"{port} {kind}"

        # Every group that the mode must time is timed
        timed = {(group, kind) for group, kind, _ in rows}
        missing = [f"{group} {kind}" for group, kinds in GROUPS[args.mode].items() for kind in kinds
                   if (group, kind) not in timed]

        print(f"port timing, {args.mode} mode at {args.corner}: worst figure of each group over the grid, ns")
        print(f"  {'ports':12} {'figure':17} {'clock':9} {'count':>5} {ours_label:>8} {theirs_label:>8} "
              f"{'largest difference':>20}  at (clock slew, data slew or load)")
        for (group, kind, clock), (ours, theirs, difference, percent, count, point) in sorted(rows.items()):
            print(f"  {group:12} {kind:17} {clock:9} {count:5d} {ours:8.3f} {theirs:8.3f} "
                  f"{difference:+9.4f} ({percent:+.2f}%)  ({slew_text(point[0])}, {point[1]:g})")
        print("  largest difference at each point of the grid, ns")
        for (side, point), (difference, where) in sorted(points.items()):
            unit = "ns data slew" if side == "inputs" else "pF"
            print(f"  {side:8} clock slew {slew_text(point[0]):>9} ns, {point[1]:5g} {unit:12} {difference:+9.4f}  {where}")
        figures = sum(row[4] for row in rows.values())
        inputs = len([key for key in points if key[0] == "inputs"])
        grid = f"{inputs} input and {len(points) - inputs} output points of the grid"
        tolerance = f"within {args.tolerance_pct:g}% or {args.floor_ns * 1000:g} ps"
        largest = max((abs(row[2]) for row in rows.values()), default=0.0)
        results.append(("coverage", not missing,
                        f"{len(rows)} groups of figures at {grid}" if not missing
                        else "no figure for " + ", ".join(missing)))
        results.append(("figures", not faults,
                        f"{figures} figures {tolerance}, largest difference {largest * 1000:.1f} ps" if not faults
                        else f"{len(faults)} of {len(set(block) | set(model))} figures differ, first {faults[0]}"))
        for fault in faults[1:10]:
            print(f"     {fault}")
    except CheckError as error:
        results.append(("read", False, f"cannot be compared: {error}"))

    group = f"{args.name}_{args.mode}_{args.corner}"
    sys.exit(report_results(group, results, read_pending(args.pending), args.pending))


if __name__ == "__main__":
    main()
