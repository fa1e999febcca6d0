#!/usr/bin/env python3
"""Total capacitance and resistance of every net in a block's SPEF against a reference extraction of the same layout."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_pending, report_results  # noqa: E402


class CheckError(Exception):
    pass


CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def unit(words, table, path):
    if len(words) != 3 or words[2].upper() not in table:
        raise CheckError(f"{path}: unreadable unit line '{' '.join(words)}'")
    return float(words[1]) * table[words[2].upper()]


def read_spef(path):
    """Net name to (total capacitance in fF, sum of resistors in ohm)."""
    if not os.path.isfile(path):
        raise CheckError(f"no SPEF {path}")
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("//"):
                continue
            words = line.split()
            key = words[0]
            if key.startswith("*") and not key[1:].isdigit():
                if key == "*C_UNIT":
                    cap_scale = unit(words, CAP_UNITS, path)
                elif key == "*R_UNIT":
                    res_scale = unit(words, RES_UNITS, path)
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        raise CheckError(f"{path}:{number}: a net before *C_UNIT and *R_UNIT")
                    if len(words) != 3:
                        raise CheckError(f"{path}:{number}: unreadable net line")
                    name = names.get(words[1], words[1])
                    if name in nets:
                        raise CheckError(f"{path}:{number}: net {name} twice")
                    net = nets[name] = [float(words[2]) * cap_scale, 0.0]
                    section = None
                elif key == "*RES":
                    section = "res"
                elif key in ("*CONN", "*CAP"):
                    section = None
                elif key == "*END":
                    net = None
                    section = None
                continue
            if section == "names":
                if len(words) != 2:
                    raise CheckError(f"{path}:{number}: unreadable name map line")
                names[key] = words[1].replace("\\", "")
            elif section == "res":
                if len(words) != 4 or net is None:
                    raise CheckError(f"{path}:{number}: unreadable resistor line")
                net[1] += float(words[3]) * res_scale
    if not nets:
        raise CheckError(f"{path} holds no net")
    return nets


def compare(ours, theirs, index, tolerance_pct, floor):
    """Relative differences of one figure over the nets of both; the nets
    beyond the tolerance, and the mean and largest difference."""
    faults = []
    differences = []
    worst = (0.0, None)
    for name in sorted(set(ours) & set(theirs)):
        mine, reference = ours[name][index], theirs[name][index]
        if reference <= 0.0 and mine <= 0.0:
            continue
        relative = (mine - reference) / reference if reference > 0.0 else math.inf
        if abs(mine - reference) > max(tolerance_pct / 100.0 * reference, floor):
            faults.append((abs(relative), name, mine, reference))
        if reference >= floor:
            differences.append(relative)
            if abs(relative) >= abs(worst[0]):
                worst = (relative, name)
    faults.sort(reverse=True)
    mean = sum(abs(value) for value in differences) / len(differences) if differences else math.nan
    bias = sum(differences) / len(differences) if differences else math.nan
    return faults, mean, bias, worst, len(differences)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="the views' parasitics")
    parser.add_argument("--reference", required=True, help="the reference extraction of the same layout")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cap-pct", type=float, default=2.0, help="largest capacitance difference of a net, percent")
    parser.add_argument("--cap-floor-ff", type=float, default=0.1,
                        help="capacitance difference that always passes, fF; smaller nets count in no mean")
    parser.add_argument("--cap-mean-pct", type=float, default=0.5, help="largest mean capacitance difference, percent")
    parser.add_argument("--res-pct", type=float, default=2.0, help="largest resistance difference of a net, percent")
    parser.add_argument("--res-floor-ohm", type=float, default=1.0,
                        help="resistance difference that always passes, ohm; smaller nets count in no mean")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    results = []
    try:
        ours = read_spef(args.spef)
        theirs = read_spef(args.reference)
        alone = sorted(set(ours) ^ set(theirs))
        results.append(("nets", not alone,
                        f"{len(ours)} nets in both" if not alone
                        else f"{len(alone)} nets in one file alone, first {alone[0]}"))

        print(f"parasitics at {args.corner}: {args.spef} against {args.reference}")
        for label, index, tolerance, floor, mean_limit, scale in (
                ("capacitance", 0, args.cap_pct, args.cap_floor_ff, args.cap_mean_pct, "fF"),
                ("resistance", 1, args.res_pct, args.res_floor_ohm, None, "ohm")):
            faults, mean, bias, worst, counted = compare(ours, theirs, index, tolerance, floor)
            total_ours = sum(net[index] for net in ours.values())
            total_theirs = sum(net[index] for net in theirs.values())
            print(f"  {label}: total {total_ours:.6g} against {total_theirs:.6g} {scale} "
                  f"({100.0 * (total_ours / total_theirs - 1.0):+.3f}%)")
            print(f"  {label}: {counted} nets of {floor:g} {scale} or more, mean difference {100.0 * mean:.3f}% "
                  f"(bias {100.0 * bias:+.3f}%), largest {100.0 * worst[0]:+.3f}% on {worst[1]}")
            for relative, name, mine, reference in faults[:10]:
                print(f"     {name}: {mine:.5g} against {reference:.5g} {scale}")
            limit = f"every net within {tolerance:g}% or {floor:g} {scale}"
            text = (f"{limit}, largest {100.0 * worst[0]:+.2f}%, mean {100.0 * mean:.3f}%" if not faults
                    else f"{len(faults)} nets beyond {tolerance:g}% or {floor:g} {scale}, "
                         f"worst {faults[0][1]} at {faults[0][2]:.5g} against {faults[0][3]:.5g}")
            passed = not faults
            if mean_limit is not None:
                passed = passed and mean <= mean_limit / 100.0
                if mean > mean_limit / 100.0:
                    text += f"; mean {100.0 * mean:.3f}% beyond {mean_limit:g}%"
            results.append((label, passed, text))
    except (CheckError, ValueError) as error:
        results.append(("read", False, f"cannot be compared: {error}"))

    sys.exit(report_results(f"parasitics_{args.corner}", results, read_pending(args.pending), args.pending))


if __name__ == "__main__":
    main()
