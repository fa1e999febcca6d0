#!/usr/bin/env python3
"""Holds the ECO layout to the specification's limits on the frozen base.

Compares the ECO's final DEF and netlist with the base's routed DEF and
netlist: every new register on a clock leaf net of the base, with no new
or changed clock cell; macros where they were; fewer than twenty new
registers, all on the scan chains; chains balanced within 10%; at most 200
base cells moved or resized.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from check_floorplan import KIT_LEFS, read_pending, report_results  # noqa: E402
from trace_chains import read_netlist, trace  # noqa: E402

CHECKS = ["clock", "macros", "registers", "scan", "balance", "changed"]

# The specification's limits for the ECO (section ECO provisions)
MOST_REGISTERS = 19
MOST_CHANGED = 200
CHAIN_SPREAD = 0.10
SCAN_CHAINS = 8

REGISTER = re.compile(r"sg13g2_(s?df|dl)\w*$")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp)\w*$")
FILL = re.compile(r"sg13g2_(fill|decap)\w*$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CLOCK_PORTS = ["clk_core", "clk_mem"]


class CheckError(Exception):
    pass


def read_components(path):
    """Placed cells of a DEF: {name: (master, x, y, orientation)}, fill left out."""
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orientation = match.groups()
                if not FILL.match(master):
                    cells[name.replace("\\", "")] = (master, int(x), int(y), orientation)
            elif line.strip().startswith("-"):
                raise CheckError(f"{path}: unplaced or unreadable component '{line.strip()}'")
    raise CheckError(f"{path} has no whole COMPONENTS section")


def read_directions(lefs):
    """Output pins of every cell and macro in the LEF files."""
    outputs = {}
    for path in lefs:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[master].add(pin)
    if not any(outputs.values()):
        raise CheckError("the LEF files give no output pin")
    return outputs


def read_design(netlist_path):
    if not os.path.isfile(netlist_path):
        raise CheckError(f"no file {netlist_path}")
    cells, aliases = read_netlist(netlist_path)
    return {"cells": cells, "aliases": aliases}


def clock_network(design, outputs):
    """Clock cells (buffers, inverters, delay cells, clock gates) reached from
    the clock ports, and the nets that reach register clock pins."""
    cells = design["cells"]
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in outputs.get(master, ()):
                loads.setdefault(net, []).append((name, pin))
    clock_cells = set()
    leaf_nets = set()
    todo = list(CLOCK_PORTS)
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if CLOCK_CELL.match(master) and pin in ("A", "CLK"):
                clock_cells.add(name)
                todo.extend(pins[out] for out in outputs.get(master, ()) if out in pins)
            elif REGISTER.match(master):
                leaf_nets.add(net)
    return clock_cells, leaf_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-def", default="build/rxd/eco.def")
    parser.add_argument("--base-netlist", default="build/rxd/final.v")
    parser.add_argument("--eco-def", default="build/eco/layout/final.def")
    parser.add_argument("--eco-netlist", default="build/eco/layout/final.v")
    parser.add_argument("--lef", action="append", default=None,
                        help="cell and macro LEF files (default: the kit's, as the floorplan check reads them)")
    parser.add_argument("--pending", default="signoff/pending",
                        help="rows eco_CHECK excuse a failing check, as signoff's pending list does")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    arguments = parser.parse_args()

    selected = [name for name in arguments.only.split(",") if name]
    for name in selected:
        if name not in CHECKS:
            parser.error(f"unknown check {name}")
    lefs = arguments.lef or KIT_LEFS
    pending = read_pending(arguments.pending)

    # Inputs are read once, and a check whose inputs fail can't run
    loaded = {}

    def load(key):
        if key not in loaded:
            try:
                if key == "base_cells":
                    loaded[key] = read_components(arguments.base_def)
                elif key == "eco_cells":
                    loaded[key] = read_components(arguments.eco_def)
                elif key == "base":
                    loaded[key] = read_design(arguments.base_netlist)
                elif key == "eco":
                    loaded[key] = read_design(arguments.eco_netlist)
                elif key == "outputs":
                    loaded[key] = read_directions(lefs)
                elif key == "chains":
                    eco = load("eco")
                    loaded[key] = trace(eco["cells"], eco["aliases"], SCAN_CHAINS)
            except (CheckError, OSError, SystemExit) as error:
                loaded[key] = CheckError(str(error))
        if isinstance(loaded[key], CheckError):
            raise loaded[key]
        return loaded[key]

    def new_registers():
        base = load("base")["cells"]
        return sorted(name for name, (master, pins) in load("eco")["cells"].items()
                      if REGISTER.match(master) and name not in base)

    def check_clock():
        outputs = load("outputs")
        base_clock, base_leaves = clock_network(load("base"), outputs)
        eco_clock, _ = clock_network(load("eco"), outputs)
        if not base_clock or not base_leaves:
            raise CheckError("no clock cell or leaf reached from the base's clock ports")
        base_cells = load("base_cells")
        eco_cells = load("eco_cells")
        faults = []
        added = sorted(eco_clock - base_clock)
        if added:
            faults.append(f"{len(added)} new clock cells, such as {added[0]}")
        lost = sorted(base_clock - eco_clock)
        if lost:
            faults.append(f"{len(lost)} clock cells gone, such as {lost[0]}")
        changed = sorted(name for name in base_clock & eco_clock
                         if base_cells.get(name) != eco_cells.get(name))
        if changed:
            faults.append(f"{len(changed)} clock cells moved or resized, such as {changed[0]}")
        eco = load("eco")["cells"]
        off_leaf = []
        for name in new_registers():
            net = eco[name][1].get("CLK")
            if net not in base_leaves:
                off_leaf.append(f"{name} on {net}")
        if off_leaf:
            faults.append(f"{len(off_leaf)} new registers off the base's clock leaves, such as {off_leaf[0]}")
        text = "; ".join(faults) if faults else \
            f"{len(new_registers())} new registers on base leaves, {len(eco_clock)} clock cells as in the base"
        return not faults, text

    def check_macros():
        base_cells = load("base_cells")
        eco_cells = load("eco_cells")
        base_macros = {name: cell for name, cell in base_cells.items() if cell[0].startswith("RM_")}
        eco_macros = {name: cell for name, cell in eco_cells.items() if cell[0].startswith("RM_")}
        if not base_macros:
            raise CheckError(f"{arguments.base_def} holds no macro")
        moved = sorted(name for name in base_macros if eco_macros.get(name) != base_macros[name])
        extra = sorted(set(eco_macros) - set(base_macros))
        if moved or extra:
            names = (moved + extra)[0]
            return False, f"{len(moved)} macros moved or gone, {len(extra)} added, such as {names}"
        return True, f"{len(base_macros)} macros where they were"

    def check_registers():
        count = len(new_registers())
        return count <= MOST_REGISTERS, f"{count} new registers, at most {MOST_REGISTERS}"

    def check_scan():
        results, unchained = load("chains")
        faults = [f"chain {chain}: {error}" for chain, flops, inverted, latches, error in results if error]
        missing = [name for name in new_registers() if name in unchained]
        if missing:
            faults.append(f"{len(missing)} new registers on no chain, such as {missing[0]}")
        if len(unchained) > len(missing):
            faults.append(f"{len(unchained) - len(missing)} base scan flops on no chain")
        return not faults, "; ".join(faults) if faults else \
            f"{len(new_registers())} new registers, every scan flop on one of {len(results)} chains"

    def check_balance():
        results, unchained = load("chains")
        lengths = [flops for chain, flops, inverted, latches, error in results]
        if any(error for *_, error in results) or not lengths or max(lengths) == 0:
            raise CheckError("the chains could not be traced (see check scan)")
        spread = (max(lengths) - min(lengths)) / max(lengths)
        return spread <= CHAIN_SPREAD, \
            f"chains of {' '.join(str(length) for length in lengths)} flops, spread {100 * spread:.1f}% (at most {100 * CHAIN_SPREAD:.0f}%)"

    def check_changed():
        base_cells = load("base_cells")
        eco_cells = load("eco_cells")
        moved = resized = removed = 0
        for name, (master, x, y, orientation) in base_cells.items():
            if name not in eco_cells:
                removed += 1
                continue
            other = eco_cells[name]
            if other[0] != master:
                resized += 1
            if other[1:] != (x, y, orientation):
                moved += 1
        added = len(set(eco_cells) - set(base_cells))
        return moved + resized <= MOST_CHANGED, \
            f"{moved} base cells moved and {resized} resized, {moved + resized} of at most {MOST_CHANGED}; " \
            f"{added} added, {removed} removed"

    results = []
    for name in selected:
        try:
            passed, text = locals()[f"check_{name}"]()
        except (CheckError, ValueError, KeyError) as error:
            passed, text = False, f"can't run: {error}"
        results.append((name, passed, text))
    return report_results("eco", results, pending, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
