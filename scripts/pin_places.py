#!/usr/bin/env python3
"""Write the block's pin places from a routed DEF as OpenROAD place_pin commands.

  pin_places.py --def FINAL_DEF --source "TEXT" > flow/pin_places.tcl

Every pin of the DEF's PINS section must have one rectangle on one layer and
a placement of orientation N; the rectangle's centre is the placed point, and
the command gives that centre and the rectangle's size in microns. Anything
else stops the script, so that no pin is left out or changed in shape.
"""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    declared = int(section.group(1))
    entries = [entry for entry in re.split(r"\n\s*- ", "\n" + section.group(2)) if entry.strip()]
    if len(entries) != declared:
        raise ValueError(f"{path}: PINS declares {declared} pins and lists {len(entries)}")
    pins = []
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or len(places) != 1:
            raise ValueError(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} placements")
        layer, x1, y1, x2, y2 = layers[0]
        x, y, orientation = places[0]
        x1, y1, x2, y2, x, y = (int(value) for value in (x1, y1, x2, y2, x, y))
        if orientation != "N" or x1 != -x2 or y1 != -y2:
            raise ValueError(f"{path}: pin {name} is not a rectangle centred on its place (orientation N)")
        pins.append((name.replace("\\", ""), layer, x / dbu, y / dbu, (x2 - x1) / dbu, (y2 - y1) / dbu))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    args = parser.parse_args()
    try:
        pins = read_pins(args.def_path)
    except (OSError, ValueError) as error:
        print(f"pin_places: {error}", file=sys.stderr)
        return 1
    print("# Pin places of the block, written by scripts/pin_places.py; do not edit.")
    print(f"# Source: {args.source}")
    print(f"# {len(pins)} signal pins: name, layer, centre and size in um")
    for name, layer, x, y, width, height in sorted(pins):
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
              f"-pin_size {{{width:.3f} {height:.3f}}}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
