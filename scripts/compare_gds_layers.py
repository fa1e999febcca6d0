#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block: the masks that differ.

For every layer and datatype in either file, the shapes of the top cell with
everything below it are compared as regions (an exclusive or); a layer
differs when that leaves any area. The kit's layer map names the layers.
Writes one line a layer, and fails if a layer given with --held differs, if
--may-differ is given and a layer that it does not name differs, or if the
files have no layer in common.
"""

import argparse
import sys

import klayout.db as db


def layer_names(map_path):
    """GDS (layer, datatype) -> name from the kit's LEF/DEF layer map."""
    names = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or line.lstrip().startswith("#"):
                continue
            name, purpose, layer, datatype = words[:4]
            try:
                key = (int(layer), int(datatype))
            except ValueError:
                continue
            names.setdefault(key, f"{name} {purpose}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="GDS of the base revision")
    parser.add_argument("--eco", required=True, help="GDS of the ECO revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", dest="map_file", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--held", nargs="*", default=[], help="layer/datatype pairs that must not differ, as 126/0")
    parser.add_argument("--may-differ", nargs="*", default=None,
                        help="the only layer/datatype pairs that may differ; every other must be the same")
    arguments = parser.parse_args()

    names = layer_names(arguments.map_file)
    layouts = []
    for path in (arguments.base, arguments.eco):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(arguments.top)
        if top is None:
            sys.exit(f"compare_gds_layers: {path} has no cell {arguments.top}")
        layouts.append((layout, top))

    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit("compare_gds_layers: no layer in either file")

    store = db.DeepShapeStore()
    differing = []
    for key in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() / 1e6  # database units of 1 nm: um2
        count = difference.count()
        name = names.get(key, "")
        state = "differs" if count else "same"
        print(f"{key[0]:4d}/{key[1]:<3d} {name:28s} {state:8s} {count:8d} shapes {area:12.3f} um2")
        if count:
            differing.append(key)

    def pairs(texts):
        found = set()
        for text in texts:
            layer, datatype = text.split("/")
            found.add((int(layer), int(datatype)))
        return found

    held = pairs(arguments.held)
    broken = sorted(held & set(differing))
    if arguments.may_differ is not None:
        broken = sorted(set(broken) | (set(differing) - pairs(arguments.may_differ)))
    missing = sorted(held - keys)
    print(f"compare_gds_layers: {len(differing)} of {len(keys)} layers differ")
    if missing:
        print(f"compare_gds_layers: FAIL, held layers in neither file: {missing}")
        return 1
    if broken:
        print(f"compare_gds_layers: FAIL, held layers differ: "
              f"{', '.join(f'{key[0]}/{key[1]} {names.get(key, str())}'.strip() for key in broken)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
