#!/usr/bin/env python3
"""Where some nets' capacitance went between two extractions of a layout.

For each named net, the total, grounded and coupling capacitance in a
reference SPEF and in another one (both in fF, with the C_UNIT of each file),
and the coupling to every other net that changed by more than a floor. Used to
trace the clock nets that the ECO revision's extraction makes heavier than the
base's. A net missing from either file, or a SPEF without a C_UNIT line, stops
the report with exit status 2.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_spef import CAP_UNITS, CheckError, read_spef, unit  # noqa: E402


def read_coupling(path, wanted):
    """Net name to its total, grounded and per-neighbour coupling capacitance (fF)."""
    if not os.path.isfile(path):
        raise CheckError(f"no SPEF {path}")
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale = unit(words, CAP_UNITS, path)
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and head.startswith("*") and head[1:].isdigit() and len(words) == 2:
                names[head] = words[1]
            elif head == "*D_NET":
                section = "net"
                name = names.get(words[1], words[1])
                net = None
                if name in wanted:
                    if scale is None:
                        raise CheckError(f"{path}: a net before the C_UNIT line")
                    net = nets[name] = {"total": float(words[2]) * scale, "ground": 0.0,
                                        "coupling": collections.Counter()}
            elif net is None:
                continue
            elif head == "*CAP":
                section = "cap"
            elif head in ("*RES", "*CONN", "*END"):
                section = "net"
                if head == "*END":
                    net = None
            elif section == "cap" and len(words) == 3:
                net["ground"] += float(words[2]) * scale
            elif section == "cap" and len(words) == 4:
                # A coupling capacitor names this net's node on either side
                first, second = (names.get(node.rsplit(":", 1)[0], node.rsplit(":", 1)[0])
                                 for node in (words[1], words[2]))
                other = first if second == name else second
                net["coupling"][other] += float(words[3]) * scale
            elif section == "cap":
                raise CheckError(f"{path}: unreadable capacitor line '{line.strip()}'")
    missing = sorted(set(wanted) - set(nets))
    if missing:
        raise CheckError(f"{path}: no net {' '.join(missing)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="SPEF of the reference layout")
    parser.add_argument("--spef", required=True, help="SPEF of the layout to compare")
    parser.add_argument("--floor-ff", type=float, default=0.5, help="smallest coupling change listed (fF)")
    parser.add_argument("--changed-over-ff", type=float,
                        help="add every net whose name matches --match and whose total changed by more (fF)")
    parser.add_argument("--match", default="", help="regular expression for --changed-over-ff")
    parser.add_argument("nets", nargs="*")
    args = parser.parse_args()
    try:
        nets = list(args.nets)
        if args.changed_over_ff is not None:
            old, new = read_spef(args.reference), read_spef(args.spef)
            pattern = re.compile(args.match)
            changed = [(abs(new[name][0] - old[name][0]), name) for name in old
                       if name in new and pattern.search(name) and abs(new[name][0] - old[name][0]) > args.changed_over_ff]
            nets += [name for _, name in sorted(changed, key=lambda entry: (-entry[0], entry[1])) if name not in nets]
        if not nets:
            raise CheckError("no net named or selected")
        before = read_coupling(args.reference, set(nets))
        after = read_coupling(args.spef, set(nets))
    except CheckError as error:
        print(f"ERROR {error}")
        return 2
    print(f"reference {args.reference}\ncompared  {args.spef}\n(capacitance in fF)")
    for name in nets:
        old, new = before[name], after[name]
        print(f"\n{name}: total {old['total']:.2f} -> {new['total']:.2f} ({new['total'] - old['total']:+.2f}), "
              f"grounded {old['ground']:.2f} -> {new['ground']:.2f} ({new['ground'] - old['ground']:+.2f}), "
              f"coupling {sum(old['coupling'].values()):.2f} -> {sum(new['coupling'].values()):.2f}")
        others = set(old["coupling"]) | set(new["coupling"])
        changes = sorted(((new["coupling"][other] - old["coupling"][other], other) for other in others),
                         key=lambda entry: (-abs(entry[0]), entry[1]))
        for change, other in changes:
            if abs(change) >= args.floor_ff:
                print(f"  coupling to {other}: {old['coupling'][other]:.2f} -> {new['coupling'][other]:.2f} ({change:+.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
