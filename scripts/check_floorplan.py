#!/usr/bin/env python3
"""Holds the placed rxd layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import deque

# Targets, from the specification's floorplan and clock tree sections
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 3.0
DIE_ASPECT = (1.27, 1.40)
KEEPOUT_UM = 10.0
TOP_SIGNAL_LAYER = "Metal5"
SCAN_CHAINS = 8
SCAN_BALANCE = 0.10
LOCKUP_LATCH = "sg13g2_dllrq_1"

# Macro rows from north to south: name, DEF orientation, count, instance pattern
MACRO_ROWS = [
    ("N1", "N", 3, "*u_line_buffer.*"),
    ("N2", "FS", 3, "*u_line_buffer.*"),
    ("N3", "N", 3, "*u_line_buffer.*"),
    ("S3", "FS", 3, "*u_column_sum.*"),
    ("S2", "N", 3, "*u_column_sum.*"),
    ("S1", "FS", 4, "*u_column_sum.*"),
]
ORIENTATION_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                     "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Pin edges by port pattern
PIN_SIDES = [
    ("pix_*", "west"),
    ("score_*", "east"),
    ("clk_mem", "east"),
    ("clk_core", "south"),
    ("rst_core_n", "south"),
    ("rst_mem_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]

CHECKS = ["utilization", "die_aspect", "macro_rows", "keepout", "pin_sides", "pin_places",
          "routing_layers", "scan_chains"]

# Buffers, inverters and latches that a chain may pass between two flops
CHAIN_DEPTH = 32

# The pin places that the block keeps from release 1.1 (place_pin commands)
PIN_PLACES = "flow/pin_places.tcl"
PIN_PLACE_LINE = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                            r"-pin_size \{(\S+) (\S+)\}$")

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_LEFS = [
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef",
]


class CheckError(Exception):
    pass


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}
        self.supplies = set()
        self.pin_rects = {}

    def is_macro(self):
        return self.kind.startswith("BLOCK")

    def inputs(self):
        return [pin for pin, direction in self.directions.items()
                if direction == "INPUT" and pin not in self.supplies]

    def outputs(self):
        return [pin for pin, direction in self.directions.items()
                if direction == "OUTPUT" and pin not in self.supplies]


def read_lefs(paths):
    masters = {}
    routing_layers = []
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} is missing")
        master = None
        layer = None
        pin = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if master is None:
                    if key in ("MACRO", "SITE") and len(words) == 2:
                        master = Master(words[1])
                        master.kind = key
                        masters[master.name] = master
                    elif key == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif key == "TYPE" and layer and words[1] == "ROUTING":
                        routing_layers.append(layer)
                    continue
                if pin is None:
                    if key == "CLASS":
                        master.kind = " ".join(words[1:])
                    elif key == "SIZE":
                        master.width = float(words[1])
                        master.height = float(words[3])
                    elif key == "PIN":
                        pin = words[1]
                        master.pin_rects[pin] = []
                    elif key == "END" and len(words) > 1 and words[1] == master.name:
                        master = None
                    continue
                if key == "DIRECTION":
                    master.directions[pin] = words[1]
                elif key == "USE" and words[1] in ("POWER", "GROUND"):
                    master.supplies.add(pin)
                elif key == "PORT":
                    in_port = True
                elif key == "RECT" and in_port:
                    master.pin_rects[pin].append(tuple(float(value) for value in words[1:5]))
                elif key == "END":
                    if in_port:
                        in_port = False
                    elif len(words) > 1 and words[1] == pin:
                        pin = None
    return masters, routing_layers


# DEF

def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self.net_layers = {}
        self.status = {}


SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "SCANCHAINS", "BLOCKAGES", "VIAS",
            "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES",
            "PINPROPERTIES")


def statements(handle):
    """Yields (section, tokens) for every statement ended by ';'."""
    section = None
    tokens = []
    for line in handle:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if not tokens and words[0] == "END" and len(words) == 2:
            if words[1] == "DESIGN":
                return
            if words[1] == section:
                section = None
                continue
        if section is None and not tokens and words[0] in SECTIONS:
            section = words[0]
            continue
        if section == "PROPERTYDEFINITIONS":
            continue
        for word in words:
            if word == ";":
                yield section, tokens
                tokens = []
            elif word.endswith(";") and not word.endswith("\\;"):
                tokens.append(word[:-1])
                yield section, tokens
                tokens = []
            else:
                tokens.append(word)
    if tokens:
        raise CheckError("DEF ends inside a statement")


def point_after(tokens, index):
    # ( x y ) starting at tokens[index] == "("
    return float(tokens[index + 1]), float(tokens[index + 2])


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    layout = Layout()
    with open(path) as handle:
        for section, tokens in statements(handle):
            if section is None:
                read_header(layout, tokens)
            elif section == "COMPONENTS" and tokens[0] == "-":
                read_component(layout, tokens)
            elif section == "PINS" and tokens[0] == "-":
                read_pin(layout, tokens)
            elif section == "NETS" and tokens[0] == "-":
                read_net(layout, tokens)
    if layout.die is None:
        raise CheckError("DEF has no DIEAREA")
    return layout


def read_header(layout, tokens):
    if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        layout.dbu = float(tokens[3])
    elif tokens[0] == "DIEAREA":
        points = [point_after(tokens, i) for i, token in enumerate(tokens) if token == "("]
        xs = [x / layout.dbu for x, _ in points]
        ys = [y / layout.dbu for _, y in points]
        layout.die = (min(xs), min(ys), max(xs), max(ys))
    elif tokens[0] == "ROW":
        x, y = float(tokens[3]) / layout.dbu, float(tokens[4]) / layout.dbu
        count_x, count_y = int(tokens[7]), int(tokens[9])
        step_x = float(tokens[11]) / layout.dbu if len(tokens) > 11 else 0.0
        step_y = float(tokens[12]) / layout.dbu if len(tokens) > 12 else 0.0
        layout.rows.append((tokens[2], x, y, count_x, count_y, step_x, step_y))


def read_component(layout, tokens):
    name = unescape(tokens[1])
    master = tokens[2]
    place = None
    for i, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[i + 1] == "(":
            x, y = point_after(tokens, i + 1)
            place = (x / layout.dbu, y / layout.dbu, tokens[i + 5])
            layout.status[name] = token
    layout.components[name] = (master, place)


def read_pin(layout, tokens):
    name = unescape(tokens[1])
    pin = {"use": "SIGNAL", "layers": [], "place": None, "direction": ""}
    for i, token in enumerate(tokens):
        if token == "USE":
            pin["use"] = tokens[i + 1]
        elif token == "DIRECTION":
            pin["direction"] = tokens[i + 1]
        elif token == "LAYER":
            pin["layers"].append(tokens[i + 1])
        elif token in ("PLACED", "FIXED", "COVER") and tokens[i + 1] == "(":
            x, y = point_after(tokens, i + 1)
            pin["place"] = (x / layout.dbu, y / layout.dbu)
    layout.pins[name] = pin


def read_net(layout, tokens):
    name = unescape(tokens[1])
    connections = []
    use = "SIGNAL"
    layers = set()
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        connections.append((unescape(tokens[i + 1]), unescape(tokens[i + 2])))
        i += 4
        while i < len(tokens) and tokens[i] not in ("(", "+"):
            i += 1
    for j in range(i, len(tokens) - 1):
        if tokens[j] == "USE":
            use = tokens[j + 1]
        elif tokens[j] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layers.add(tokens[j + 1])
    layout.nets[name] = connections
    layout.net_use[name] = use
    layout.net_layers[name] = layers


# Flow settings

def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings {path} are missing")
    script = (
        "set __before [info vars]\n"
        "source [lindex $argv 0]\n"
        "foreach __name [lsort [info vars]] {\n"
        "  if {$__name in $__before || $__name eq {__before}} continue\n"
        "  if {[array exists $__name]} continue\n"
        "  puts \"$__name\\t[string map {\\n { } \\t { }} [set $__name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, text=True, capture_output=True)
    if result.returncode != 0:
        raise CheckError(f"tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def setting(settings, name):
    if settings is None:
        raise CheckError("the flow's settings could not be read")
    if name not in settings:
        raise CheckError(f"the flow's settings have no {name}")
    return settings[name]


# Geometry

def core_box(layout, masters):
    if not layout.rows:
        raise CheckError("DEF has no ROW, so the core is unknown")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in masters:
            raise CheckError(f"row site {site} is in no LEF")
        site_width, site_height = masters[site].width, masters[site].height
        width = (count_x - 1) * step_x + site_width if count_x > 1 else site_width
        height = (count_y - 1) * step_y + site_height if count_y > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def placed_size(master, orientation):
    if orientation in ("N", "S", "FN", "FS"):
        return master.width, master.height
    return master.height, master.width


def transform(master, orientation, x, y):
    w, h = master.width, master.height
    return {
        "N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
        "W": (h - y, x), "E": (y, w - x), "FW": (h - y, w - x), "FE": (y, x),
    }[orientation]


def pin_sides_of_macro(master, orientation):
    """The placed edges that the macro's signal pins touch."""
    width, height = placed_size(master, orientation)
    sides = set()
    for pin, rects in master.pin_rects.items():
        if pin in master.supplies:
            continue
        for x1, y1, x2, y2 in rects:
            x, y = transform(master, orientation, (x1 + x2) / 2, (y1 + y2) / 2)
            gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
            sides.add(min(gaps, key=gaps.get))
    return sides


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Checks. Each returns (passed, figure text).

def check_utilization(layout, masters, settings):
    core = core_box(layout, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for name, (master_name, place) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"{name} is a {master_name}, which no LEF describes")
        if "fill" in master_name or "decap" in master_name:
            continue
        area = master.width * master.height
        if master.is_macro():
            macro_area += area
        else:
            cell_area += area
    percent = 100.0 * (cell_area + macro_area) / core_area
    planned = float(setting(settings, "core_width")) * float(setting(settings, "core_height"))
    passed = abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT and abs(planned - core_area) < 1.0
    return passed, (f"{percent:.1f}% of the {core_area / 1e6:.3f} mm2 core "
                    f"(cells {cell_area / 1e6:.3f}, macros {macro_area / 1e6:.3f} mm2); "
                    f"flow setting {planned / 1e6:.3f} mm2; target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}")


def check_die_aspect(layout, masters, settings):
    x1, y1, x2, y2 = layout.die
    aspect = (x2 - x1) / (y2 - y1)
    planned = float(setting(settings, "core_width")) / float(setting(settings, "core_height"))
    low, high = DIE_ASPECT
    passed = low <= aspect <= high and low <= planned <= high
    return passed, (f"die {x2 - x1:.1f} x {y2 - y1:.1f} um, aspect {aspect:.3f}; "
                    f"flow setting {planned:.3f}; target {low} to {high}")


def macro_placements(layout, masters):
    placed = []
    for name, (master_name, place) in layout.components.items():
        master = masters.get(master_name)
        if master is None or not master.is_macro():
            continue
        if place is None:
            raise CheckError(f"macro {name} is not placed")
        placed.append((name, master, place))
    return placed


def check_macro_rows(layout, masters, settings):
    placed = macro_placements(layout, masters)
    rows = {}
    for name, master, (x, y, orientation) in placed:
        rows.setdefault(round(y, 1), []).append((x, name, master, orientation))
    found = [rows[y] for y in sorted(rows, reverse=True)]
    faults = []
    if len(found) != len(MACRO_ROWS):
        faults.append(f"{len(found)} macro rows, the plan has {len(MACRO_ROWS)}")
    for (row, orientation, count, pattern), members in zip(MACRO_ROWS, found):
        if len(members) != count:
            faults.append(f"row {row} holds {len(members)} macros, the plan {count}")
        for x, name, master, placed_orientation in sorted(members):
            if placed_orientation != orientation:
                faults.append(f"{name} in row {row} is {ORIENTATION_NAMES.get(placed_orientation, placed_orientation)}, "
                              f"the row is {ORIENTATION_NAMES[orientation]}")
            if not fnmatch.fnmatchcase(name, pattern):
                faults.append(f"{name} in row {row} is not {pattern}")
    summary = f"{len(placed)} macros in {len(found)} rows, north to south " + " ".join(
        f"{len(members)}x{'/'.join(sorted({ORIENTATION_NAMES.get(m[3], m[3]) for m in members}))}" for members in found)
    return not faults, "; ".join([summary] + faults[:6])


def check_keepout(layout, masters, settings):
    planned = float(setting(settings, "macro_keepout"))
    zones = []
    for name, master, (x, y, orientation) in macro_placements(layout, masters):
        width, height = placed_size(master, orientation)
        sides = pin_sides_of_macro(master, orientation)
        if len(sides) != 1:
            raise CheckError(f"{name} has signal pins on {len(sides)} edges, the plan expects one")
        grow = {side: (0.0 if side in sides else KEEPOUT_UM) for side in ("west", "east", "south", "north")}
        zones.append((name, (x - grow["west"], y - grow["south"],
                             x + width + grow["east"], y + height + grow["north"])))
    intruders = []
    for name, (master_name, place) in layout.components.items():
        master = masters[master_name]
        if master.is_macro() or place is None:
            continue
        x, y, orientation = place
        width, height = placed_size(master, orientation)
        box = (x, y, x + width, y + height)
        for macro, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{name} at ({x:.2f}, {y:.2f}) beside {macro}")
                break
    passed = not intruders and planned >= KEEPOUT_UM
    text = (f"{len(intruders)} cells within {KEEPOUT_UM:.0f} um of a pinless macro edge; "
            f"flow setting {planned:.1f} um")
    return passed, "; ".join([text] + intruders[:5])


def check_pin_sides(layout, masters, settings):
    x1, y1, x2, y2 = layout.die
    faults = []
    matched = {pattern: 0 for pattern, _ in PIN_SIDES}
    signal_pins = 0
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        side = None
        for pattern, wanted in PIN_SIDES:
            if fnmatch.fnmatchcase(name, pattern):
                side = wanted
                matched[pattern] += 1
                break
        if side is None:
            faults.append(f"{name} has no planned edge")
            continue
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["place"]
        gaps = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        edge = min(gaps, key=gaps.get)
        if edge != side:
            faults.append(f"{name} is on the {edge} edge, the plan puts it {side}")
    for pattern, count in matched.items():
        if not count:
            faults.append(f"no pin matches {pattern}")
    return not faults, "; ".join([f"{signal_pins} signal pins"] + faults[:6])


def layer_rank(routing_layers, layer):
    if layer not in routing_layers:
        raise CheckError(f"layer {layer} is not a routing layer of the kit")
    return routing_layers.index(layer)


def check_routing_layers(layout, masters, settings, routing_layers):
    top = layer_rank(routing_layers, TOP_SIGNAL_LAYER)
    planned = setting(settings, "signal_layers")
    planned_top = planned.split("-")[-1]
    faults = []
    if layer_rank(routing_layers, planned_top) > top:
        faults.append(f"the flow routes signals up to {planned_top}")
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if layer_rank(routing_layers, layer) > top:
                faults.append(f"pin {name} on {layer}")
    routed = 0
    for name, layers in layout.net_layers.items():
        if layout.net_use[name] in ("POWER", "GROUND"):
            continue
        routed += bool(layers)
        high = [layer for layer in layers if layer_rank(routing_layers, layer) > top]
        if high:
            faults.append(f"net {name} on {', '.join(sorted(high))}")
    text = f"flow setting {planned}; {routed} routed signal nets; top allowed {TOP_SIGNAL_LAYER}"
    return not faults, "; ".join([text] + faults[:6])


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.sinks = {}
        self.driver = {}
        self.pin_net = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                direction = self.direction(instance, pin)
                if direction in ("OUTPUT", "PORT_INPUT"):
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        if instance == "PIN":
            return None
        if instance not in self.layout.components:
            raise CheckError(f"net names instance {instance}, which COMPONENTS lacks")
        return self.masters[self.layout.components[instance][0]]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT_INPUT" if self.layout.pins.get(pin, {}).get("direction") == "INPUT" else "PORT_OUTPUT"
        return self.master(instance).directions.get(pin, "")

    def is_scan_flop(self, instance):
        master = self.master(instance)
        return master is not None and "SCD" in master.directions and "CLK" in master.directions

    def is_flop(self, instance):
        master = self.master(instance)
        return (master is not None and "CLK" in master.directions
                and "GCLK" not in master.directions and "Q" in master.directions)

    def passes(self, instance, pin):
        """The output pin through which a chain passes this cell, entered at pin."""
        master = self.master(instance)
        if master is None:
            return None
        if master.name == LOCKUP_LATCH and pin == "D":
            return "Q"
        inputs, outputs = master.inputs(), master.outputs()
        if len(inputs) == 1 and len(outputs) == 1 and pin == inputs[0]:
            return outputs[0]
        return None

    def next_stages(self, nets):
        """Scan flops or scan outputs that the nets reach through buffers and latches."""
        found = []
        queue = deque((net, 0, 0) for net in nets)
        seen = set(nets)
        while queue:
            current, depth, latches = queue.popleft()
            for instance, pin in self.sinks.get(current, []):
                if instance == "PIN":
                    if fnmatch.fnmatchcase(pin, "scan_out*"):
                        found.append(("port", pin, latches))
                    continue
                if pin == "SCD" and self.is_scan_flop(instance):
                    found.append(("flop", instance, latches))
                    continue
                # The repair strings buffers and inverters on functional
                # nets that also carry the chain: on the layout with release
                # 1.1's pins one flop reached the next scan input through 9
                # such cells, so the search goes well past that
                output = self.passes(instance, pin)
                if output is None or depth >= CHAIN_DEPTH:
                    continue
                onward = self.pin_net.get((instance, output))
                if onward and onward not in seen:
                    seen.add(onward)
                    is_latch = self.master(instance).name == LOCKUP_LATCH
                    queue.append((onward, depth + 1, latches + is_latch))
        return found

    def clock_port(self, instance):
        """The clock port that reaches a register, traced back through the tree."""
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            driver, pin = self.driver[net]
            if driver == "PIN":
                return pin
            master = self.master(driver)
            source = "CLK" if "GCLK" in master.directions else (master.inputs()[0] if len(master.inputs()) == 1 else None)
            if source is None:
                return None
            net = self.pin_net.get((driver, source))
        return None


def trace_chains(netlist, scan_inputs):
    """Follows each chain from its scan input; returns the flops of each
    chain, the faults met, the lockup latches passed and the chains that
    hold clk_mem flops."""
    faults = []
    chains = []
    on_chain = set()
    lockups = 0
    mixed = set()
    for port in scan_inputs:
        nets = [netlist.pin_net[("PIN", port)]] if ("PIN", port) in netlist.pin_net else []
        chain = []
        ending = None
        while nets:
            stages = netlist.next_stages(nets)
            if len(stages) != 1:
                what = "ends nowhere" if not stages else f"forks into {len(stages)}"
                faults.append(f"chain from {port} {what} after {len(chain)} flops")
                break
            kind, target, latches = stages[0]
            lockups += latches
            if kind == "port":
                ending = target
                break
            if target in on_chain:
                faults.append(f"{target} is on two chains or a loop")
                break
            domain = netlist.clock_port(target)
            if domain is None:
                faults.append(f"no clock port reaches {target}")
            elif chain and domain != chain[-1][1] and not latches:
                faults.append(f"chain from {port} changes from {chain[-1][1]} to {domain} at {target} with no lockup latch")
            if domain == "clk_mem":
                mixed.add(port)
            on_chain.add(target)
            chain.append((target, domain))
            nets = [netlist.pin_net[(target, output)] for output in ("Q", "Q_N") if (target, output) in netlist.pin_net]
        if ending is None and not nets:
            faults.append(f"chain from {port} stops at an unconnected pin after {len(chain)} flops")
        elif ending is not None and ending.replace("scan_out", "") != port.replace("scan_in", ""):
            faults.append(f"chain from {port} ends at {ending}")
        chains.append([target for target, _ in chain])
    return chains, faults, lockups, mixed


def check_scan_chains(layout, masters, settings):
    planned = int(setting(settings, "scan_chains"))
    netlist = Netlist(layout, masters)
    scan_inputs = sorted(name for name in layout.pins if fnmatch.fnmatchcase(name, "scan_in*"))
    if not scan_inputs:
        return False, "no scan_in pin"
    chains, faults, lockups, mixed = trace_chains(netlist, scan_inputs)
    lengths = [len(chain) for chain in chains]
    on_chain = set(flop for chain in chains for flop in chain)
    scan_flops = [name for name in layout.components if netlist.is_scan_flop(name)]
    plain_flops = [name for name in layout.components if netlist.is_flop(name) and not netlist.is_scan_flop(name)]
    loose = len(scan_flops) - len(on_chain)
    chain_faults = faults
    faults = []
    if len(scan_inputs) != SCAN_CHAINS or planned != SCAN_CHAINS:
        faults.append(f"{len(scan_inputs)} chains in the DEF, {planned} in the flow's settings, the plan has {SCAN_CHAINS}")
    if loose:
        faults.append(f"{loose} scan flops on no chain")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, such as {sorted(plain_flops)[0]}")
    if lengths and min(lengths) and max(lengths) > (1.0 + SCAN_BALANCE) * min(lengths):
        faults.append(f"longest chain {max(lengths)} is more than {SCAN_BALANCE:.0%} above the shortest {min(lengths)}")
    if lengths and not min(lengths):
        faults.append("a chain holds no flop")
    faults += chain_faults
    text = (f"{len(scan_inputs)} chains of {'/'.join(str(length) for length in lengths)} flops, "
            f"{lockups} lockup latches, clk_mem flops on {', '.join(sorted(mixed)) or 'none'}")
    return not faults, "; ".join([text] + faults[:6])


def read_pending(path):
    rows = {}
    if path and os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def report_results(group, results, pending, pending_path):
    """Prints a PASS, OPEN or FAIL line for each (name, passed, text); a check
    that passes while pending still lists GROUP_NAME fails. Returns the exit code."""
    failed = 0
    passed_count = 0
    width = max([len(name) for name, _, _ in results] + [10])
    for name, passed, text in results:
        key = f"{group}_{name}"
        if passed and key in pending:
            failed += 1
            print(f"FAIL {name:{width}} {text}; {pending_path} still lists {key}, which must go")
        elif passed:
            passed_count += 1
            print(f"PASS {name:{width}} {text}")
        elif key in pending:
            print(f"OPEN {name:{width}} {text} (pending: {pending[key]})")
        else:
            failed += 1
            print(f"FAIL {name:{width}} {text}")
    opened = len(results) - failed - passed_count
    print(f"{group}: {passed_count} passed, {failed} failed" + (f", {opened} open" if opened else ""))
    return 1 if failed else 0


def read_pin_places(path):
    places = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = PIN_PLACE_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line {line[:80]!r}")
            name, layer, x, y, _, _ = match.groups()
            if name in places:
                raise CheckError(f"{path}:{number}: pin {name} placed twice")
            places[name] = (layer, float(x), float(y))
    if not places:
        raise CheckError(f"{path} places no pin")
    return places


def check_pin_places(layout, masters, settings):
    places = read_pin_places(PIN_PLACES)
    faults = []
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(places) - set(signal)):
        faults.append(f"{name} is in {PIN_PLACES} but not in the layout")
    for name in sorted(set(signal) - set(places)):
        faults.append(f"{name} has no place in {PIN_PLACES}")
    for name in sorted(set(places) & set(signal)):
        layer, x, y = places[name]
        pin = signal[name]
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        px, py = pin["place"]
        if pin["layers"] != [layer] or abs(px - x) > 0.0005 or abs(py - y) > 0.0005:
            faults.append(f"{name} is at ({px:.3f}, {py:.3f}) on {'/'.join(pin['layers'])}, "
                          f"release 1.1 has it at ({x:.3f}, {y:.3f}) on {layer}")
    text = f"{len(signal)} signal pins against {len(places)} places of release 1.1"
    return not faults, "; ".join([text] + faults[:6])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/rxd/place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", default="signoff/pending",
                        help="rows floorplan_CHECK excuse a failing check, as signoff's pending list does")
    parser.add_argument("--lef", action="append", default=None,
                        help="LEF files, technology first (default: the kit's cells and SRAMs)")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    arguments = parser.parse_args()

    selected = [name for name in arguments.only.split(",") if name]
    for name in selected:
        if name not in CHECKS:
            parser.error(f"unknown check {name}")

    pending = read_pending(arguments.pending)
    results = []
    try:
        masters, routing_layers = read_lefs(arguments.lef or KIT_LEFS)
        layout = read_def(arguments.def_path)
    except (CheckError, OSError, ValueError, IndexError) as error:
        results = [(name, False, f"can't run: {error}") for name in selected]
        layout = None
    try:
        settings = read_settings(arguments.settings)
    except (CheckError, OSError) as error:
        settings = None
        settings_error = str(error)

    if layout is not None:
        for name in selected:
            function = globals()[f"check_{name}"]
            try:
                if name == "routing_layers":
                    passed, text = function(layout, masters, settings, routing_layers)
                else:
                    passed, text = function(layout, masters, settings)
            except (CheckError, KeyError, ValueError, IndexError) as error:
                reason = settings_error if settings is None else str(error)
                passed, text = False, f"can't run: {reason}"
            results.append((name, passed, text))

    return report_results("floorplan", results, pending, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
