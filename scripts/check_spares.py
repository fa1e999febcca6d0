#!/usr/bin/env python3
"""Holds the spare islands of a placed or routed rxd layout to the flow's settings."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (KIT_LEFS, SCAN_BALANCE, SCAN_CHAINS, CheckError, Netlist,  # noqa: E402
                             core_box, read_def, read_lefs, read_pending, read_settings,
                             report_results, setting, trace_chains)

CHECKS = ["names", "islands", "pitch", "mix", "ties", "outputs", "clock", "chains", "eco_map"]

SPARE_NAME = re.compile(r"^spare_(x\d\dy\d\d|column|mark)_(\w+?)_(\d+)$")
LARGE_MIX = {"column": "spare_column_mix", "mark": "spare_mark_mix"}
FLOP_PINS_FREE = {"CLK", "SCE", "SCD"}
CLOCK_PORT = "clk_core"
SCAN_ENABLE = "scan_en"
TIE_LOW, TIE_HIGH = "sg13g2_tielo", "sg13g2_tiehi"
# An island may spread this much past the box that its fill gives
ISLAND_SLACK = 1.3
ROW_SAMPLE_UM = 15.0


def mix_of(settings, name):
    words = setting(settings, name).split()
    if len(words) % 2:
        raise CheckError(f"setting {name} is not pairs of master and count")
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


class Spares:
    def __init__(self, layout, masters, def_path):
        self.def_path = def_path
        self.layout = layout
        self.masters = masters
        self.netlist = Netlist(layout, masters)
        self.islands = defaultdict(list)
        self.bad_names = []
        for name, (master, place) in layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match or master != "sg13g2_" + match.group(2):
                self.bad_names.append(name)
                continue
            self.islands[match.group(1)].append(name)
        if not self.islands:
            raise CheckError("the layout holds no spare cell")

    def master(self, name):
        return self.masters[self.layout.components[name][0]]

    master_of = master

    def is_flop(self, name):
        return "SCD" in self.master(name).directions

    def is_tie(self, name):
        return self.layout.components[name][0] in (TIE_LOW, TIE_HIGH)

    def loads(self, name, pin):
        net = self.netlist.pin_net.get((name, pin))
        return self.netlist.sinks.get(net, []) if net else []

    def input_ties(self, island):
        """Tie cells of an island whose output has loads."""
        return [name for name in self.islands[island]
                if self.is_tie(name) and self.loads(name, self.master(name).outputs()[0])]

    def box(self, island):
        boxes = []
        for name in self.islands[island]:
            master = self.master(name)
            x, y, _ = self.layout.components[name][1]
            boxes.append((x, y, x + master.width, y + master.height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def cell_area(self, island):
        return sum(self.master(name).width * self.master(name).height for name in self.islands[island])


def grid_points(layout, masters, settings):
    core = core_box(layout, masters)
    pitch = float(setting(settings, "spare_pitch"))
    columns = int(-(-(core[2] - core[0]) // pitch))
    rows = int(-(-(core[3] - core[1]) // pitch))
    x0 = core[0] + ((core[2] - core[0]) - (columns - 1) * pitch) / 2
    y0 = core[1] + ((core[3] - core[1]) - (rows - 1) * pitch) / 2
    return {f"x{column:02d}y{row:02d}": (x0 + column * pitch, y0 + row * pitch)
            for column in range(columns) for row in range(rows)}


def hard_blockages(path, dbu):
    """Hard placement blockages of a DEF, in microns."""
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["-", "PLACEMENT"] and "+" not in words:
                numbers = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CheckError(f"unreadable blockage '{line.strip()}'")
                boxes.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
    return boxes


def box_distance(x, y, box):
    return max(0.0, box[0] - x, x - box[2]) + max(0.0, box[1] - y, y - box[3])


def check_names(spares, settings):
    faults = [f"{name} does not read spare_ISLAND_TYPE_N of its master" for name in spares.bad_names]
    for island, names in spares.islands.items():
        for name in names:
            if spares.layout.status.get(name) != "FIXED":
                faults.append(f"{name} is {spares.layout.status.get(name, 'not placed')}, not FIXED")
    for island in LARGE_MIX:
        if island not in spares.islands:
            faults.append(f"no {island} island")
    count = sum(len(names) for names in spares.islands.values())
    return not faults, "; ".join([f"{count} spare cells in {len(spares.islands)} islands, all FIXED"
                                  if not faults else f"{count} spare cells"] + faults[:6])


def check_islands(spares, settings):
    points = grid_points(spares.layout, spares.masters, settings)
    reach = float(setting(settings, "spare_reach"))
    large_reach = float(setting(settings, "spare_large_reach"))
    faults = []
    worst_spread = 0.0
    worst_move = 0.0
    for island, names in sorted(spares.islands.items()):
        x0, y0, x1, y1 = spares.box(island)
        fill = float(setting(settings, "spare_large_fill" if island in LARGE_MIX else "spare_island_fill"))
        spread = (x1 - x0) * (y1 - y0) / (spares.cell_area(island) / fill)
        worst_spread = max(worst_spread, spread)
        if spread > ISLAND_SLACK:
            faults.append(f"{island} spreads over {spread:.2f} times its planned box")
        if island in LARGE_MIX:
            continue
        if island not in points:
            faults.append(f"{island} is off the grid")
            continue
        x, y = points[island]
        move = abs((x0 + x1) / 2 - x) + abs((y0 + y1) / 2 - y)
        worst_move = max(worst_move, move)
        if move > reach + 5.0:
            faults.append(f"{island} stands {move:.1f} um from its grid point, reach {reach:.0f}")
    for island in LARGE_MIX:
        if island in spares.islands:
            x0, y0, x1, y1 = spares.box(island)
            if max(x1 - x0, y1 - y0) > 2 * large_reach + 100.0:
                faults.append(f"{island} island is {x1 - x0:.0f} x {y1 - y0:.0f} um")
    text = (f"{len(spares.islands) - 2} regular islands, at most {worst_move:.1f} um from their grid points; "
            f"largest spread {worst_spread:.2f} of the planned box")
    return not faults, "; ".join([text] + faults[:6])


def check_pitch(spares, settings):
    pitch = float(setting(settings, "spare_pitch"))
    boxes = [spares.box(island) for island in spares.islands if island not in LARGE_MIX]
    if not boxes:
        return False, "no regular island"
    blocked = hard_blockages(spares.def_path, spares.layout.dbu)
    worst = 0.0
    worst_point = None
    for site, x, y, count_x, count_y, step_x, step_y in spares.layout.rows:
        if round(y / spares.masters[site].height) % 2:
            continue
        width = (count_x - 1) * step_x
        samples = max(1, int(width // ROW_SAMPLE_UM))
        for index in range(samples + 1):
            px = x + width * index / samples
            if any(box[0] <= px <= box[2] and box[1] <= y + 1.0 <= box[3] for box in blocked):
                continue
            distance = min(box_distance(px, y, box) for box in boxes)
            if distance > worst:
                worst, worst_point = distance, (px, y)
    text = (f"{len(boxes)} regular islands at a pitch of {pitch:.0f} um; every free row point sampled "
            f"has one within {worst:.1f} um (Manhattan)")
    if worst > pitch:
        return False, text + f"; ({worst_point[0]:.1f}, {worst_point[1]:.1f}) is over the pitch"
    return True, text


def check_mix(spares, settings):
    faults = []
    regular = mix_of(settings, "spare_mix")
    for island, names in sorted(spares.islands.items()):
        wanted = mix_of(settings, LARGE_MIX[island]) if island in LARGE_MIX else regular
        ties = set(spares.input_ties(island))
        found = Counter(spares.layout.components[name][0] for name in names if name not in ties)
        if found != Counter(wanted):
            missing = Counter(wanted) - found
            extra = found - Counter(wanted)
            faults.append(f"{island}: missing {dict(missing)}, extra {dict(extra)}")
    text = f"{len(spares.islands)} islands of the planned mix, {sum(regular.values())} cells a regular island"
    return not faults, "; ".join([text] + faults[:6])


def check_ties(spares, settings):
    fanout = int(setting(settings, "spare_tie_fanout"))
    netlist = spares.netlist
    faults = []
    tied = 0
    tie_nets = set()
    for island, names in spares.islands.items():
        for name in names:
            master = spares.master(name)
            if spares.is_tie(name):
                continue
            for pin in master.inputs():
                if spares.is_flop(name) and pin in FLOP_PINS_FREE:
                    continue
                net = netlist.pin_net.get((name, pin))
                driver = netlist.driver.get(net) if net else None
                wanted = TIE_HIGH if pin == "RESET_B" else TIE_LOW
                if driver is None or driver[0] == "PIN" or spares.layout.components[driver[0]][0] != wanted:
                    faults.append(f"{name}/{pin} is not tied by a {wanted}")
                    continue
                if not driver[0].startswith(f"spare_{island}_"):
                    faults.append(f"{name}/{pin} is tied from another island")
                tied += 1
                tie_nets.add(net)
    for net in tie_nets:
        loads = netlist.sinks.get(net, [])
        if len(loads) > fanout:
            faults.append(f"tie net {net} has {len(loads)} loads, more than {fanout}")
        strangers = [instance for instance, _ in loads if not instance.startswith("spare_")]
        if strangers:
            faults.append(f"tie net {net} also drives {strangers[0]}")
    text = f"{tied} spare inputs on {len(tie_nets)} tie nets of at most {fanout} loads"
    return not faults, "; ".join([text] + faults[:6])


def check_outputs(spares, settings):
    faults = []
    open_count = 0
    for island, names in spares.islands.items():
        ties = set(spares.input_ties(island))
        for name in names:
            if spares.is_flop(name) or name in ties:
                continue
            for pin in spares.master(name).outputs():
                loads = spares.loads(name, pin)
                if loads:
                    faults.append(f"{name}/{pin} drives {loads[0][0]}/{loads[0][1]}")
                else:
                    open_count += 1
    text = f"{open_count} spare outputs open"
    return not faults, "; ".join([text] + faults[:6])


def source_port(spares, instance, pin):
    """The input port that drives a pin through buffers and inverter pairs."""
    netlist = spares.netlist
    net = netlist.pin_net.get((instance, pin))
    inverted = False
    for _ in range(200):
        driver = netlist.driver.get(net) if net else None
        if driver is None:
            return None
        if driver[0] == "PIN":
            return None if inverted else driver[1]
        master = spares.layout.components[driver[0]][0]
        if fnmatch.fnmatchcase(master, "sg13g2_inv_*"):
            inverted = not inverted
        elif not fnmatch.fnmatchcase(master, "sg13g2_buf_*"):
            return None
        net = netlist.pin_net.get((driver[0], "A"))
    return None


def check_clock(spares, settings):
    netlist = spares.netlist
    faults = []
    leaves = set()
    not_leaves = set()
    flops = 0
    for names in spares.islands.values():
        for name in names:
            if not spares.is_flop(name):
                continue
            flops += 1
            if netlist.clock_port(name) != CLOCK_PORT:
                faults.append(f"{name} is not clocked from {CLOCK_PORT}")
                continue
            net = netlist.pin_net[(name, "CLK")]
            driver = netlist.driver.get(net)
            if driver and driver[0] != "PIN" and "GCLK" in spares.master(driver[0]).directions:
                faults.append(f"{name} sits behind the clock gate {driver[0]}")
            if net not in leaves and net not in not_leaves:
                for instance, pin in netlist.sinks.get(net, []):
                    if instance == "PIN" or pin != "CLK" or "Q" not in spares.master_of(instance).directions:
                        faults.append(f"clock net {net} of {name} also reaches {instance}/{pin}, so it is no leaf")
                        not_leaves.add(net)
                        break
            if net in not_leaves:
                continue
            if source_port(spares, name, "SCE") != SCAN_ENABLE:
                faults.append(f"{name}/SCE does not reach {SCAN_ENABLE} through buffers and inverter pairs")
            leaves.add(net)
    text = f"{flops} spare flops on {len(leaves)} leaf nets of {CLOCK_PORT}"
    return not faults, "; ".join([text] + faults[:6])


def check_chains(spares, settings):
    netlist = spares.netlist
    scan_inputs = sorted(name for name in spares.layout.pins if fnmatch.fnmatchcase(name, "scan_in*"))
    chains, faults, _, _ = trace_chains(netlist, scan_inputs)
    chain_of = {flop: index for index, chain in enumerate(chains) for flop in chain}
    spare_flops = [name for names in spares.islands.values() for name in names if spares.is_flop(name)]
    loose = [name for name in spare_flops if name not in chain_of]
    if loose:
        faults.insert(0, f"{len(loose)} spare flops on no chain, such as {sorted(loose)[0]}")
    lengths = [len(chain) for chain in chains]
    if len(chains) != SCAN_CHAINS or int(setting(settings, "scan_chains")) != SCAN_CHAINS:
        faults.append(f"{len(chains)} chains, the plan has {SCAN_CHAINS}")
    if lengths and (not min(lengths) or max(lengths) > (1.0 + SCAN_BALANCE) * min(lengths)):
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops, over {SCAN_BALANCE:.0%} apart")
    per_chain = Counter(chain_of[name] for name in spare_flops if name in chain_of)
    text = (f"{len(spare_flops) - len(loose)} of {len(spare_flops)} spare flops on chains "
            f"({', '.join(str(per_chain[index]) for index in range(len(chains)))} a chain); "
            f"chains of {'/'.join(str(length) for length in lengths)}")
    return not faults, "; ".join([text] + faults[:6])


def netlist_cells(path):
    """Cell masters of a gate netlist, by count."""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    return Counter(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M))


def check_eco_map(spares, settings, eco_netlists):
    if not eco_netlists:
        raise CheckError("no netlist of the ECO's modules on the spare types was given (--eco-netlist)")
    twins = setting(settings, "scan_flops").split()
    scan_twin = dict(zip(twins[0::2], twins[1::2]))
    faults = []
    figures = []
    for entry in eco_netlists:
        island, _, path = entry.partition("=")
        if island not in spares.islands:
            raise CheckError(f"no {island} island for {path}")
        needed = Counter()
        for master, count in netlist_cells(path).items():
            needed[scan_twin.get(master, master)] += count
        if not needed:
            raise CheckError(f"{path} holds no cell")
        ties = set(spares.input_ties(island))
        have = Counter(spares.layout.components[name][0] for name in spares.islands[island] if name not in ties)
        for master, count in sorted(needed.items()):
            if have[master] < 1.5 * count:
                faults.append(f"{island}: {have[master]} {master} for {count}, under 1.5 times")
        gates = sum(count for master, count in needed.items() if master not in scan_twin.values())
        figures.append(f"{island} {sum(needed.values())} cells ({gates} gates and ties) on {len(needed)} types")
    return not faults, "; ".join(figures + faults[:6])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/rxd/final.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", default="signoff/pending",
                        help="rows spares_CHECK excuse a failing check, as signoff's pending list does")
    parser.add_argument("--lef", action="append", default=None,
                        help="LEF files, technology first (default: the kit's cells and SRAMs)")
    parser.add_argument("--eco-netlist", action="append", default=[],
                        help="ISLAND=NETLIST: an ECO module mapped onto the spare types, for eco_map")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    arguments = parser.parse_args()

    selected = [name for name in arguments.only.split(",") if name]
    for name in selected:
        if name not in CHECKS:
            parser.error(f"unknown check {name}")

    pending = read_pending(arguments.pending)
    try:
        masters, _ = read_lefs(arguments.lef or KIT_LEFS)
        layout = read_def(arguments.def_path)
        settings = read_settings(arguments.settings)
        spares = Spares(layout, masters, arguments.def_path)
    except (CheckError, OSError, ValueError, IndexError) as error:
        results = [(name, False, f"can't run: {error}") for name in selected]
        return report_results("spares", results, pending, arguments.pending)

    results = []
    for name in selected:
        try:
            if name == "eco_map":
                passed, text = check_eco_map(spares, settings, arguments.eco_netlist)
            else:
                passed, text = globals()[f"check_{name}"](spares, settings)
        except (CheckError, KeyError, ValueError, IndexError) as error:
            passed, text = False, f"can't run: {error}"
        results.append((name, passed, text))
    return report_results("spares", results, pending, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
