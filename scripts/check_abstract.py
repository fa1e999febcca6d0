#!/usr/bin/env python3
"""Holds a block's LEF abstract to the routed layout that it was written from."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_pending, report_results  # noqa: E402


class CheckError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = {}
        self.layers = set()


def lef_statements(path):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if words:
                yield number, words


BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS")


def read_lef(path, layer_types, via_layers, macros, strict=False):
    """Layers and vias of a technology LEF, and the pins and obstructions of
    every macro; coordinates in microns. Only a strict read holds every
    shape of a pin or obstruction."""
    macro = None
    pin = None
    block = None
    layer = None
    section = None
    for number, words in lef_statements(path):
        key = words[0].upper()
        if macro is None:
            if key == "MACRO" and section is None:
                macro = macros[words[1]] = Macro(words[1])
            elif key in BLOCKS and section is None:
                section = (key, words[1] if len(words) > 1 else key)
                if key == "VIA":
                    via_layers[words[1]] = []
            elif key == "TYPE" and section and section[0] == "LAYER":
                layer_types[section[1]] = words[1]
            elif key == "LAYER" and section and section[0] == "VIA":
                via_layers[section[1]].append(words[1])
            elif key == "END" and section and len(words) == 2 and words[1] == section[1]:
                section = None
            continue
        if key == "END" and len(words) == 2 and words[1] == macro.name and pin is None and block is None:
            macro = None
        elif key == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = macro.pins[words[1]] = {"direction": "INPUT", "use": "SIGNAL", "shapes": set()}
        elif key == "OBS":
            block = macro.obstructions
        elif pin is not None and key == "END" and len(words) == 2 and words[1] in macro.pins:
            pin = None
        elif block is not None and key == "END" and len(words) == 1:
            block = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            macro.layers.add(layer)
        elif key == "RECT":
            values = words[2:6] if words[1] == "MASK" else words[1:5]
            rect = tuple(float(value) for value in values)
            if pin is not None:
                pin["shapes"].add((layer, rect))
            elif block is not None:
                block.setdefault(layer, []).append(rect)
            else:
                raise CheckError(f"{path}:{number}: a RECT outside any pin or obstruction")
        elif strict and key in ("POLYGON", "VIA") and (pin is not None or block is not None):
            raise CheckError(f"{path}:{number}: {key} shapes are not read by this check")


# DEF

def def_statements(path, wanted):
    """Yields (section, tokens) for each statement of the wanted sections and
    of the header, ended by ';'."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    section = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] == "END" and len(words) == 2:
                if words[1] == section:
                    section = None
                    continue
                if words[1] == "DESIGN":
                    return
            if section is None and not tokens and len(words) >= 2 and words[1].isdigit() and words[-1] == ";":
                section = words[0]
                continue
            if section is not None and section not in wanted:
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                elif word.endswith(";"):
                    tokens.append(word[:-1])
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    raise CheckError(f"{path} ends without END DESIGN")


def unescape(name):
    return name.replace("\\", "")


def transform(rect, origin, orientation):
    if orientation != "N":
        raise CheckError(f"pin orientation {orientation} is not read by this check")
    x, y = origin
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


class Coverage:
    """Shapes of the layout by layer, each held against the abstract's
    obstructions on that layer."""

    tile = 50000

    def __init__(self, obstructions):
        self.index = {}
        for layer, rects in obstructions.items():
            tiles = self.index.setdefault(layer, {})
            for rect in rects:
                for tx in range(rect[0] // self.tile, rect[2] // self.tile + 1):
                    for ty in range(rect[1] // self.tile, rect[3] // self.tile + 1):
                        tiles.setdefault((tx, ty), []).append(rect)
        self.used = {}
        self.open = {}

    def add(self, layer, x, y):
        self.used[layer] = self.used.get(layer, 0) + 1
        tiles = self.index.get(layer)
        if tiles is not None:
            for rect in tiles.get((x // self.tile, y // self.tile), ()):
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                    return
        if layer not in self.open:
            self.open[layer] = [0, (x, y)]
        self.open[layer][0] += 1


def read_layout(path, routing, via_layers, macros, coverage):
    dbu = None
    die = None
    pins = {}
    points = re.compile(r"^-?\d+$")
    for section, tokens in def_statements(path, ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "VIAS")):
        if section is None:
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(tokens[3])
            elif tokens and tokens[0] == "DIEAREA":
                values = [int(token) for token in tokens if points.match(token)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            continue
        if dbu is None:
            raise CheckError(f"{path}: no UNITS before the {section} section")
        if section == "VIAS" and tokens[0] == "-":
            if "LAYERS" not in tokens:
                raise CheckError(f"{path}: via {tokens[1]} without LAYERS is not read by this check")
            start = tokens.index("LAYERS")
            via_layers[tokens[1]] = tokens[start + 1:start + 4]
        elif section == "PINS" and tokens[0] == "-":
            read_pin(tokens, pins)
        elif section == "COMPONENTS" and tokens[0] == "-":
            read_component(tokens, macros, dbu, routing, coverage)
        elif section in ("NETS", "SPECIALNETS") and tokens[0] == "-":
            read_wiring(tokens, routing, via_layers, coverage)
    if dbu is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return dbu, die, pins


def read_pin(tokens, pins):
    name = unescape(tokens[1])
    pin = pins[name] = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token in ("DIRECTION", "USE", "NET"):
            if token != "NET":
                pin[token.lower()] = tokens[index + 1]
            index += 2
        elif token == "SPECIAL":
            index += 1
        elif token == "PORT":
            ports.append({"shapes": [], "place": None})
            index += 1
        elif token == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            if tokens[index + 2] != "(" or tokens[index + 6] != "(":
                raise CheckError(f"pin {name}: a LAYER statement that this check does not read")
            rect = (int(tokens[index + 3]), int(tokens[index + 4]), int(tokens[index + 7]), int(tokens[index + 8]))
            ports[-1]["shapes"].append((tokens[index + 1], rect))
            index += 10
        elif token in ("PLACED", "FIXED", "COVER"):
            ports[-1]["place"] = ((int(tokens[index + 2]), int(tokens[index + 3])), tokens[index + 5])
            index += 6
        else:
            raise CheckError(f"pin {name}: '{token}' is not read by this check")
    for port in ports:
        if port["place"] is None:
            raise CheckError(f"pin {name} has a port without a place")
        origin, orientation = port["place"]
        for layer, rect in port["shapes"]:
            pin["shapes"].add((layer, transform(rect, origin, orientation)))


def read_component(tokens, macros, dbu, routing, coverage):
    master = macros.get(tokens[2])
    if master is None:
        raise CheckError(f"component {tokens[1]}: no LEF for its master {tokens[2]}")
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            width, height = (round(value * dbu) for value in master.size)
            if tokens[index + 5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            for layer in master.layers & routing:
                for corner in ((x, y), (x + width, y), (x, y + height), (x + width, y + height)):
                    coverage.add(layer, *corner)
            return


def read_wiring(tokens, routing, via_layers, coverage):
    """Every point of the wiring on its layer, and each via on its metals."""
    layer = None
    last = (0, 0)
    index = 2
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            index += 1
            if token == "SHIELD":
                index += 1
            layer = tokens[index]
            if layer not in routing:
                raise CheckError(f"net {tokens[1]}: wiring on '{layer}', which is no routing layer")
            index += 1
        elif token == "(" and layer is not None:
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            last = (x, y)
            coverage.add(layer, x, y)
            index += 4 if tokens[index + 3] == ")" else 5
        elif token == "RECT" and layer is not None:
            for x, y in ((int(tokens[index + 2]), int(tokens[index + 3])), (int(tokens[index + 4]), int(tokens[index + 5]))):
                coverage.add(layer, last[0] + x, last[1] + y)
            index += 7
        elif token in via_layers and layer is not None:
            for metal in via_layers[token]:
                if metal in routing:
                    coverage.add(metal, *last)
            index += 1
        elif token == "VIRTUAL":
            index += 5
        elif token in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                       "NONDEFAULTRULE", "TAPERRULE", "PROPERTY"):
            # TAPER, which takes no value, is read below
            index += 2
        elif token in ("+", "TAPER") or (layer is not None and re.fullmatch(r"-?\d+", token)):
            index += 1
        elif layer is None:
            index += 1
        else:
            raise CheckError(f"net {tokens[1]}: '{token}' is not read by this check")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF abstract of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout of the block")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the LEFs of every cell and macro")
    parser.add_argument("--top", required=True, help="name of the block")
    parser.add_argument("--pending", default="signoff/pending",
                        help="rows abstract_CHECK excuse a failing check, as signoff's pending list does")
    args = parser.parse_args()

    results = []
    try:
        layer_types = {}
        via_layers = {}
        macros = {}
        for path in args.lef:
            read_lef(path, layer_types, via_layers, macros)
        routing = {layer for layer, kind in layer_types.items() if kind == "ROUTING"}
        abstract_macros = {}
        read_lef(args.abstract, {}, {}, abstract_macros, strict=True)
        if list(abstract_macros) != [args.top]:
            raise CheckError(f"{args.abstract} holds {sorted(abstract_macros)}, not the one macro {args.top}")
        abstract = abstract_macros[args.top]

        # The abstract in layout units
        dbu = None
        for section, tokens in def_statements(args.def_path, ()):
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(tokens[3])
                break
        if dbu is None:
            raise CheckError(f"{args.def_path}: no UNITS")

        def scaled(rect):
            return tuple(round(value * dbu) for value in rect)

        obstructions = {layer: [scaled(rect) for rect in rects] for layer, rects in abstract.obstructions.items()}
        coverage = Coverage(obstructions)
        dbu, die, layout_pins = read_layout(args.def_path, routing, via_layers, macros, coverage)

        # Outline: the abstract's origin is the die's lower left corner
        size = (die[2] - die[0], die[3] - die[1])
        lef_size = scaled(abstract.size) if abstract.size else None
        results.append(("outline", lef_size == size,
                        f"abstract {abstract.size} um against the die of {size[0] / dbu} x {size[1] / dbu} um"))

        def placed(shape):
            layer, rect = shape
            rect = scaled(rect)
            return layer, (rect[0] + die[0], rect[1] + die[1], rect[2] + die[0], rect[3] + die[1])

        # Pins: the same names, direction, use, layers and shapes, and no other
        faults = []
        for name in sorted(set(layout_pins) | set(abstract.pins)):
            if name not in abstract.pins:
                faults.append(f"{name} is missing from the abstract")
                continue
            if name not in layout_pins:
                faults.append(f"{name} is not a port of the layout")
                continue
            ours, theirs = abstract.pins[name], layout_pins[name]
            for key in ("direction", "use"):
                if ours[key] != theirs[key]:
                    faults.append(f"{name}: {key} {ours[key]} against {theirs[key]} in the layout")
            shapes = {placed(shape) for shape in ours["shapes"]}
            if shapes != theirs["shapes"]:
                extra = sorted(shapes - theirs["shapes"])
                lacking = sorted(theirs["shapes"] - shapes)
                faults.append(f"{name}: shapes differ, {len(extra)} only in the abstract "
                              f"{extra[:1]}, {len(lacking)} only in the layout {lacking[:1]}")
        shapes = sum(len(pin["shapes"]) for pin in layout_pins.values())
        text = f"{len(layout_pins)} pins with {shapes} shapes"
        results.append(("pins", not faults, text if not faults else f"{len(faults)} faults, first {faults[0]}"))
        for fault in faults[1:10]:
            print(f"     {fault}")

        # Obstructions: every point of the wiring, every via and the corners of
        # every cell and macro blocked on its layer, and no layer that the
        # layout leaves free blocked
        faults = []
        for layer in sorted(coverage.open):
            count, (x, y) = coverage.open[layer]
            faults.append(f"{count} points on {layer} unblocked, first at ({x / dbu}, {y / dbu})")
        for layer in sorted(obstructions):
            if layer not in coverage.used:
                faults.append(f"{layer} is blocked but the layout leaves it free")
            for rect in obstructions[layer]:
                x1, y1, x2, y2 = (rect[0] + die[0], rect[1] + die[1], rect[2] + die[0], rect[3] + die[1])
                if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
                    faults.append(f"{layer} blocked outside the die")
        used = ", ".join(f"{layer} {coverage.used[layer]}" for layer in sorted(coverage.used))
        free = ", ".join(sorted(routing - set(coverage.used))) or "none"
        text = f"points of the layout by layer: {used}; free: {free}"
        results.append(("obstructions", not faults, text if not faults else "; ".join(faults)))
    except (CheckError, ValueError, IndexError, KeyError) as error:
        results.append(("read", False, f"cannot be checked: {error}"))

    sys.exit(report_results("abstract", results, read_pending(args.pending), args.pending))


if __name__ == "__main__":
    main()
