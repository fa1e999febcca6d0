#!/usr/bin/env python3
"""Holds the metal-only ECO layout to its limits on the base's finished layout.

Compares the ECO's final DEF and netlist with the base's final DEF and
netlist: every cell, fill included, of the same master at the same place,
none added or removed; the clock network and every register's clock net as
in the base; the spares that the change uses, by island, and those left; at
most nineteen spare flops taken; every scan flop's scan connections and the
eight chains as in the base, balanced within 10%.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from check_floorplan import KIT_LEFS, read_pending, report_results  # noqa: E402
from trace_chains import read_netlist, trace  # noqa: E402

CHECKS = ["changed", "clock", "spares", "registers", "scan", "balance"]

# The specification's limits for the ECO (section ECO provisions)
MOST_REGISTERS = 19
CHAIN_SPREAD = 0.10
SCAN_CHAINS = 8

REGISTER = re.compile(r"sg13g2_(s?df|dl)\w*$")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp)\w*$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
SPARE = re.compile(r"^spare_(\w+?)_([a-z0-9]+(?:_\d+)?)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CLOCK_PORTS = ["clk_core", "clk_mem"]


class CheckError(Exception):
    pass


def read_components(path):
    """Placed cells of a DEF, fill included: {name: (master, x, y, orientation)}."""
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
    if not cells:
        raise CheckError(f"{netlist_path} holds no cell")
    return {"cells": cells, "aliases": aliases}


def read_spare_map(path):
    """Spare instance of each module cell: {spare: (module path, cell)}."""
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3:
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            if words[2] in spares:
                raise CheckError(f"{path}:{number}: {words[2]} serves two cells")
            spares[words[2]] = (words[0], words[1])
    if not spares:
        raise CheckError(f"{path} names no spare")
    return spares


def clock_network(design, outputs):
    """Clock cells reached from the clock ports, and each register's clock net."""
    cells = design["cells"]
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in outputs.get(master, ()):
                loads.setdefault(net, []).append((name, pin))
    clock_cells = set()
    register_clocks = {}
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
            elif REGISTER.match(master) and pin in ("CLK", "GATE", "GATE_N"):
                register_clocks[name] = net
    return clock_cells, register_clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-def", default="build/rxd/final.def")
    parser.add_argument("--base-netlist", default="build/rxd/final.v")
    parser.add_argument("--eco-def", default="build/eco/layout/final.def")
    parser.add_argument("--eco-netlist", default="build/eco/layout/final.v")
    parser.add_argument("--spare-map", default="eco/spares.map")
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
                elif key == "map":
                    loaded[key] = read_spare_map(arguments.spare_map)
                elif key in ("base_chains", "eco_chains"):
                    design = load(key.split("_")[0])
                    loaded[key] = trace(design["cells"], design["aliases"], SCAN_CHAINS)
            except (CheckError, OSError, SystemExit) as error:
                loaded[key] = CheckError(str(error))
        if isinstance(loaded[key], CheckError):
            raise loaded[key]
        return loaded[key]

    def tied(design, name):
        """Every input of a cell but its clock and scan pins driven by a tie cell."""
        cells = design["cells"]
        outputs = load("outputs")
        if "drivers" not in design:
            design["drivers"] = {net: master for master, pins in cells.values()
                                 for pin, net in pins.items() if pin in outputs.get(master, ())}
        drivers = design["drivers"]
        master, pins = cells[name]
        inputs = [net for pin, net in pins.items()
                  if pin not in outputs.get(master, ()) and pin not in ("CLK", "SCD", "SCE")]
        return all(TIE.match(drivers.get(net, "")) for net in inputs)

    def used_spares():
        base = load("base")["cells"]
        eco = load("eco")["cells"]
        spares = sorted(name for name in base if SPARE.match(name))
        if not spares:
            raise CheckError(f"{arguments.base_netlist} holds no spare cell")
        return [name for name in spares if name in eco and base[name][1] != eco[name][1]], spares

    def check_changed():
        base_cells = load("base_cells")
        eco_cells = load("eco_cells")
        moved = resized = removed = 0
        first = []
        for name, (master, x, y, orientation) in base_cells.items():
            if name not in eco_cells:
                removed += 1
                first.append(f"{name} removed")
                continue
            other = eco_cells[name]
            if other[0] != master:
                resized += 1
                first.append(f"{name} resized")
            if other[1:] != (x, y, orientation):
                moved += 1
                first.append(f"{name} moved")
        added = sorted(set(eco_cells) - set(base_cells))
        first.extend(f"{name} added" for name in added[:1])
        text = f"{len(base_cells)} cells, fill included: {moved} moved, {resized} resized, " \
            f"{removed} removed, {len(added)} added"
        if first:
            text += f", such as {first[0]}"
        return not first, text

    def check_clock():
        outputs = load("outputs")
        base_clock, base_registers = clock_network(load("base"), outputs)
        eco_clock, eco_registers = clock_network(load("eco"), outputs)
        if not base_clock or not base_registers:
            raise CheckError("no clock cell or register reached from the base's clock ports")
        faults = []
        if base_clock != eco_clock:
            faults.append(f"clock cells differ: {len(eco_clock - base_clock)} new, {len(base_clock - eco_clock)} gone")
        moved = sorted(name for name in base_registers if eco_registers.get(name) != base_registers[name])
        if moved:
            faults.append(f"{len(moved)} registers off their base clock net, such as {moved[0]}")
        extra = sorted(set(eco_registers) - set(base_registers))
        if extra:
            faults.append(f"{len(extra)} registers that the base does not clock, such as {extra[0]}")
        return not faults, "; ".join(faults) if faults else \
            f"{len(eco_clock)} clock cells and {len(eco_registers)} registers' clock nets as in the base"

    def check_spares():
        used, spares = used_spares()
        mapped = load("map")
        base = load("base")
        eco = load("eco")
        faults = []
        missing = sorted(name for name in mapped if name not in base["cells"])
        if missing:
            faults.append(f"{len(missing)} mapped spares not in the base, such as {missing[0]}")
        not_free = sorted(name for name in mapped if name in base["cells"] and not tied(base, name))
        if not_free:
            faults.append(f"{len(not_free)} mapped spares not free in the base, such as {not_free[0]}")
        unused = sorted(name for name in mapped if name in base["cells"] and name not in used)
        if unused:
            faults.append(f"{len(unused)} mapped spares left unconnected, such as {unused[0]}")
        stray = sorted(name for name in used if name not in mapped
                       and not re.match(r"sg13g2_(buf|inv)_\d+$", base["cells"][name][0])
                       and not TIE.match(base["cells"][name][0]))
        if stray:
            faults.append(f"{len(stray)} spares changed that are neither mapped nor buffers, such as {stray[0]}")
        retied = sorted(name for name in spares if name not in used and name in eco["cells"] and not tied(eco, name))
        if retied:
            faults.append(f"{len(retied)} spares left untied, such as {retied[0]}")
        by_island = {}
        for name in spares:
            island = SPARE.match(name).group(1)
            counts = by_island.setdefault(island, [0, 0])
            counts[0 if name in used else 1] += 1
        busy = sorted(island for island, (taken, left) in by_island.items() if taken)
        text = f"{len(used)} of {len(spares)} spares used ({len(mapped)} mapped, " \
            f"{len(used) - len([n for n in used if n in mapped])} more as buffers or ties), " + \
            ", ".join(f"{island} {by_island[island][0]} used {by_island[island][1]} left" for island in busy)
        return not faults, "; ".join(faults) if faults else text

    def check_registers():
        used, spares = used_spares()
        cells = load("base")["cells"]
        flops = [name for name in used if REGISTER.match(cells[name][0])]
        return len(flops) <= MOST_REGISTERS, f"{len(flops)} spare flops taken, at most {MOST_REGISTERS}"

    def check_scan():
        base = load("base")["cells"]
        eco = load("eco")["cells"]
        results, unchained = load("eco_chains")
        faults = [f"chain {chain}: {error}" for chain, flops, inverted, latches, error in results if error]
        if unchained:
            faults.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
        changed = sorted(name for name, (master, pins) in base.items() if "SCD" in pins and
                         name in eco and {pin: eco[name][1].get(pin) for pin in ("SCD", "SCE")}
                         != {pin: pins.get(pin) for pin in ("SCD", "SCE")})
        if changed:
            faults.append(f"{len(changed)} scan flops with other scan connections than in the base, such as {changed[0]}")
        base_results, _ = load("base_chains")
        if [flops for _, flops, *_ in results] != [flops for _, flops, *_ in base_results]:
            faults.append("chain lengths differ from the base's")
        return not faults, "; ".join(faults) if faults else \
            f"every scan flop on one of {len(results)} chains, scan connections as in the base"

    def check_balance():
        results, unchained = load("eco_chains")
        lengths = [flops for chain, flops, inverted, latches, error in results]
        if any(error for *_, error in results) or not lengths or max(lengths) == 0:
            raise CheckError("the chains could not be traced (see check scan)")
        spread = (max(lengths) - min(lengths)) / max(lengths)
        return spread <= CHAIN_SPREAD, \
            f"chains of {' '.join(str(length) for length in lengths)} flops, spread {100 * spread:.1f}% (at most {100 * CHAIN_SPREAD:.0f}%)"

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
