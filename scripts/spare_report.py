#!/usr/bin/env python3
"""Spare cells by unit: islands, spares and those that the ECO revision uses.

Reads the base's and the ECO's final DEF. Each island goes to the unit whose
cells are most numerous within 125 um of the island's centre (half the grid
pitch); the report gives for each unit its islands, its spares and how many
of them the ECO revision connects (a spare whose connections differ from the
base's). Fails if a DEF holds no spare.
"""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_(\w+?)_([a-z0-9]+(?:_\d+)?)_(\d+)$")
UNITS = [("input unit", "u_input."), ("line buffer", "u_line_buffer."), ("column sums", "u_column_sum."),
         ("covariance former", "u_covariance."), ("solver lane 0", "u_solver.g_lane[0]"),
         ("solver lane 1", "u_solver.g_lane[1]"), ("solver lane 2", "u_solver.g_lane[2]"),
         ("solver lane 3", "u_solver.g_lane[3]"), ("solver", "u_solver."), ("output and FIFO", "u_output."),
         ("output and FIFO", "u_fifo")]
RADIUS = 125000


def read(path):
    """Components with places, and each net's pins, of a DEF."""
    cells = {}
    pins_of = collections.defaultdict(set)
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y))
            elif section == "nets":
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1)
                if current and "(" in line and "ROUTED" not in line and "NEW" not in line:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        pins_of[inst.replace("\\", "")].add((pin, current))
    if not cells:
        sys.exit(f"spare_report: {path} has no components")
    return cells, pins_of


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    arguments = parser.parse_args()

    base, base_pins = read(arguments.base_def)
    eco, eco_pins = read(arguments.eco_def)
    islands = collections.defaultdict(list)
    for name in base:
        match = SPARE.match(name)
        if match:
            islands[match.group(1)].append(name)
    if not islands:
        sys.exit(f"spare_report: {arguments.base_def} holds no spare")

    # Cells of the units on a coarse grid, for the neighbourhood counts
    grid = collections.defaultdict(collections.Counter)
    for name, (master, x, y) in base.items():
        unit = unit_of(name)
        if unit:
            grid[(x // RADIUS, y // RADIUS)][unit] += 1

    rows = collections.defaultdict(lambda: [0, 0, 0, []])
    for island, names in sorted(islands.items()):
        cx = sum(base[name][1] for name in names) // len(names)
        cy = sum(base[name][2] for name in names) // len(names)
        near = collections.Counter()
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near.update(grid.get((cx // RADIUS + dx, cy // RADIUS + dy), {}))
        unit = near.most_common(1)[0][0] if near else "no unit"
        used = sum(1 for name in names if base_pins.get(name) != eco_pins.get(name))
        row = rows[unit]
        row[0] += 1
        row[1] += len(names)
        row[2] += used
        if used:
            row[3].append(f"{island} ({used})")
    print(f"{'unit':20s} {'islands':>7s} {'spares':>7s} {'used':>5s} {'left':>6s}  islands used")
    for unit, (count, spares, used, where) in sorted(rows.items()):
        print(f"{unit:20s} {count:7d} {spares:7d} {used:5d} {spares - used:6d}  {', '.join(where)}")
    total = [sum(row[index] for row in rows.values()) for index in range(3)]
    print(f"{'all':20s} {total[0]:7d} {total[1]:7d} {total[2]:5d} {total[1] - total[2]:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
