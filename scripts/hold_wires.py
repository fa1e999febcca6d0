#!/usr/bin/env python3
"""Hold every wire of a routed DEF but those of the nets to route.

  hold  --def IN --nets LIST --lef TECH.lef [--keep KEEP [--block L1,L2]] --out SCRATCH.def
        Every regular net with wiring that LIST does not name becomes a special
        net whose wires, vias and patches are the same shapes as special wiring,
        so that a router takes them as fixed; the nets that LIST names keep
        their pins and lose their wiring, but for those that KEEP names too,
        which keep their wiring as it is. Special nets stay as they are.
        With --block, each of those layers gets routing blockages over the
        whole die but for a margin around the kept nets' own wires and vias
        there, so that a router can add nothing on them.
  upper --def IN --nets LIST --layers L1,L2 --out OUT
        Writes the nets of LIST that have wiring in IN on one of the layers
        (a wire on a layer, or a via whose name starts with a cut layer's name
        and an underscore).
  splice --def IN --routed ROUTED.def --nets LIST --out OUT.def
        OUT is IN with the wiring of each listed net taken from ROUTED (the
        scratch design after routing); every other line of IN is kept.
  compare --def A --def B [--nets LIST] [--layers L1,L2]
        Lists the nets whose wiring differs between A and B, apart from LIST;
        fails if there is one. With --layers, only the wires and vias on those
        layers are compared, on every net that either DEF routes.

A regular wire extends by half its width past each end point; the special
wire that holds it is drawn with its end points moved out by that much. A
net under a non-default rule has its wires at the rule's width but for
those marked TAPER, which have the default width (TAPERRULE names another
rule); the special net that holds it has no rule. A
patch whose sides are both odd in database units is held one unit wider,
since the DEF reader takes no such special rectangle. Any routing statement
that this script cannot read stops it.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit("hold_wires: " + message)


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def layer_widths(lef_path):
    """Default wire width of each routing layer and the manufacturing grid, in microns."""
    widths = {}
    grid = None
    layer = None
    routing = False
    for line in read_lines(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MANUFACTURINGGRID":
            grid = float(words[1].rstrip(";"))
        elif words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
            routing = False
        elif words[0] == "TYPE" and layer is not None:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[0] == "WIDTH" and layer is not None and routing and layer not in widths:
            widths[layer] = float(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
    if not widths or grid is None:
        fail("%s names no routing layer with a width or no manufacturing grid" % lef_path)
    return widths, grid


def cut_neighbours(lef_path):
    """The routing layers below and above each cut layer of the LEF."""
    order = []
    layer = None
    for line in read_lines(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and layer is not None:
            kind = words[1].rstrip(";")
            if kind in ("ROUTING", "CUT"):
                order.append((layer, kind))
            layer = None
    neighbours = {}
    for index, (name, kind) in enumerate(order):
        if kind == "CUT" and 0 < index < len(order) - 1:
            neighbours[name] = (order[index - 1][0], order[index + 1][0])
    if not neighbours:
        fail("%s has no cut layer between two routing layers" % lef_path)
    return neighbours


def section_bounds(lines, name):
    """Index of the section's header line and of its END line."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s \d+ ;" % name, line):
            start = index
        elif start is not None and line.strip() == "END %s" % name:
            end = index
            break
    if start is None or end is None:
        fail("no %s section" % name)
    return start, end


def split_statements(lines):
    """Statements of a NETS or SPECIALNETS body: lists of lines, each up to its ';'."""
    statements = []
    current = []
    for line in lines:
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = []
    if current:
        fail("a net statement has no closing ';'")
    return statements


def net_name(statement):
    match = re.match(r"^\s*-\s+(\S+)", statement[0])
    if not match:
        fail("cannot read the net statement '%s'" % statement[0].strip())
    return match.group(1)


ROUTE_START = re.compile(r"^\s*(\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s")


def split_net(statement):
    """Connection lines and routing lines of a regular net; routing ends at ';'."""
    head = []
    route = []
    for line in statement:
        if route or ROUTE_START.match(line):
            route.append(line)
        else:
            head.append(line)
    return head, route


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")


def nondefault_widths(lines, dbu):
    """Wire width of each non-default rule on each layer, in database units."""
    rules = {}
    inside = False
    rule = None
    for line in lines:
        words = line.split()
        if re.match(r"^NONDEFAULTRULES \d+ ;", line):
            inside = True
        elif inside and line.strip() == "END NONDEFAULTRULES":
            break
        elif inside and len(words) >= 2 and words[0] == "-":
            rule = rules.setdefault(words[1], {})
        elif inside and rule is not None and len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            rule[words[2]] = int(words[4])
    return rules


def route_shapes(route, widths, dbu, grid, where, rules=None, rule=None):
    """Special wiring statements for the routing lines of one regular net,
    whose non-default rule, if any, is rule among rules."""
    text = " ".join(line.strip() for line in route).rstrip(";").strip()
    parts = re.split(r"\s*(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+", " " + text)
    shapes = []
    for part in parts:
        part = part.strip()
        if not part:
            continue
        words = part.split(None, 1)
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        if layer not in widths:
            fail("%s: wire on %s, which is no routing layer of the LEF" % (where, layer))
        width = int(round(widths[layer] * dbu))
        segment_rule = rule
        taper = re.match(r"TAPER\s+", rest)
        taper_rule = re.match(r"TAPERRULE\s+(\S+)\s+", rest)
        if taper:
            segment_rule = None
            rest = rest[taper.end():]
        elif taper_rule:
            segment_rule = taper_rule.group(1)
            rest = rest[taper_rule.end():]
        if segment_rule is not None:
            if segment_rule not in (rules or {}):
                fail("%s: rule %s is not among the DEF's non-default rules" % (where, segment_rule))
            width = rules[segment_rule].get(layer, width)
        half = width // 2
        if width % 2:
            fail("%s: width %d of %s is odd" % (where, width, layer))
        points = []
        position = 0
        last = None
        via = None
        rect = None
        while position < len(rest):
            if rest[position].isspace():
                position += 1
                continue
            match = POINT.match(rest, position)
            if match:
                if via is not None:
                    fail("%s: a point follows a via in '%s'" % (where, part))
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if match.group(3):
                    fail("%s: a point with its own extension in '%s'" % (where, part))
                last = (x, y)
                points.append(last)
                position = match.end()
                continue
            match = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)").match(rest, position)
            if match:
                if last is None or len(points) != 1:
                    fail("%s: a patch without a single point in '%s'" % (where, part))
                dx1, dy1, dx2, dy2 = (int(value) for value in match.groups())
                rect = (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                position = match.end()
                continue
            match = re.compile(r"([A-Za-z_][\w]*)").match(rest, position)
            if match and last is not None and via is None:
                via = match.group(1)
                position = match.end()
                continue
            fail("%s: cannot read '%s'" % (where, part))
        if rect is not None:
            if via is not None:
                fail("%s: a patch with a via in '%s'" % (where, part))
            x1, y1, x2, y2 = rect
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                # The reader wants one even side: the held patch grows by one
                # step of the manufacturing grid, which only keeps new wires
                # that much further away
                x2 += grid
            shapes.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
            continue
        if via is not None:
            if len(points) != 1:
                fail("%s: a via after %d points in '%s'" % (where, len(points), part))
            shapes.append("+ FIXED %s 0 ( %d %d ) %s" % (layer, points[0][0], points[0][1], via))
            continue
        if len(points) < 2:
            fail("%s: a wire of %d points in '%s'" % (where, len(points), part))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                fail("%s: a diagonal wire in '%s'" % (where, part))
            if x1 == x2 and y1 == y2:
                shapes.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, x1 - half, y1 - half, x1 + half, y1 + half))
            elif y1 == y2:
                low, high = sorted((x1, x2))
                shapes.append("+ FIXED %s %d ( %d %d ) ( %d %d )" % (layer, width, low - half, y1, high + half, y1))
            else:
                low, high = sorted((y1, y2))
                shapes.append("+ FIXED %s %d ( %d %d ) ( %d %d )" % (layer, width, x1, low - half, x1, high + half))
    return shapes


def database_units(lines):
    for line in lines[:200]:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            return int(match.group(1))
    fail("no UNITS DISTANCE MICRONS line")


# Margin around a kept net's own shapes on a blocked layer, in microns: more
# than half a wire's width and a spacing on Metal5 and Via4
BLOCK_MARGIN_UM = 0.6


def segment_boxes(segment, widths, neighbours, dbu, blocked, where):
    """Boxes (layer, x1, y1, x2, y2) of one routing segment on the blocked
    layers: a wire or patch on its layer, a via at its point on its cut layer
    and on the routing layers below and above that cut."""
    words = segment.split(None, 1)
    layer = words[0]
    rest = words[1] if len(words) > 1 else ""
    points = []
    last = None
    for match in POINT.finditer(rest.split("RECT")[0]):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        last = (x, y)
        points.append(last)
    if not points:
        fail("%s: a segment without a point: '%s'" % (where, segment))
    boxes = []
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
    if rect:
        dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
        if layer in blocked:
            boxes.append((layer, points[0][0] + dx1, points[0][1] + dy1, points[0][0] + dx2, points[0][1] + dy2))
        return boxes
    if layer in blocked and len(points) > 1:
        half = int(round(widths[layer] * dbu)) // 2
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        boxes.append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
    via = VIA_NAME.search(rest)
    if via:
        cut = via.group(1).split("_")[0]
        if cut not in neighbours:
            fail("%s: via %s names no cut layer of the LEF" % (where, via.group(1)))
        x, y = points[-1]
        for name in (cut,) + neighbours[cut]:
            if name in blocked:
                boxes.append((name, x, y, x, y))
    return boxes


def complement(die, holes):
    """Rectangles that cover the die but for the holes, row by row of the
    grid that their edges make."""
    x1, y1, x2, y2 = die
    xs = sorted({x1, x2} | {min(max(v, x1), x2) for hole in holes for v in (hole[0], hole[2])})
    ys = sorted({y1, y2} | {min(max(v, y1), y2) for hole in holes for v in (hole[1], hole[3])})
    rects = []
    for low, high in zip(ys, ys[1:]):
        start = None
        for left, right in zip(xs, xs[1:]):
            inside = any(hole[0] <= left and right <= hole[2] and hole[1] <= low and high <= hole[3] for hole in holes)
            if not inside and start is None:
                start = left
            if inside and start is not None:
                rects.append((start, low, left, high))
                start = None
        if start is not None:
            rects.append((start, low, xs[-1], high))
    return rects


def die_area(lines):
    for line in lines[:200]:
        match = re.match(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
        if match:
            return tuple(int(value) for value in match.groups())
    fail("no DIEAREA line of two points")


def read_list(path):
    names = set()
    for line in read_lines(path):
        line = line.strip()
        if line and not line.startswith("#"):
            names.add(line)
    return names


def hold(arguments):
    lines = read_lines(arguments.def_[0])
    dbu = database_units(lines)
    widths, grid_um = layer_widths(arguments.lef)
    grid = int(round(grid_um * dbu))
    if grid % 2 == 0:
        fail("the manufacturing grid is an even number of database units")
    to_route = read_list(arguments.nets)
    keep = read_list(arguments.keep) if arguments.keep else set()
    if keep - to_route:
        fail("%d nets to keep are not among the nets to route, such as %s"
             % (len(keep - to_route), sorted(keep - to_route)[0]))
    rules = nondefault_widths(lines, dbu)
    nets_start, nets_end = section_bounds(lines, "NETS")
    special_start, special_end = section_bounds(lines, "SPECIALNETS")
    kept = []
    held = []
    seen = set()
    for statement in split_statements(lines[nets_start + 1:nets_end]):
        name = net_name(statement)
        head, route = split_net(statement)
        if name in to_route:
            seen.add(name)
            if name in keep:
                if not route:
                    fail("net %s is to keep its wiring but has none" % name)
                kept.append(statement)
            else:
                kept.append(head if head[-1].rstrip().endswith(";") else head + ["      ;"])
            continue
        if not route:
            kept.append(statement)
            continue
        connections = " ".join(line.strip() for line in head)
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", connections)
        shapes = route_shapes(route, widths, dbu, grid, "net " + name, rules, rule.group(1) if rule else None)
        connections = re.sub(r"\s*\+\s*(?:USE|NONDEFAULTRULE)\s+\S+", "", connections).rstrip(";").strip()
        use = re.search(r"\+\s*USE\s+(\w+)", " ".join(head))
        held.append(["    %s" % connections] + ["      " + shape for shape in shapes]
                    + ["      + USE %s ;" % (use.group(1) if use else "SIGNAL")])
    missing = to_route - seen
    if missing:
        fail("%d nets to route are not in the DEF, such as %s" % (len(missing), sorted(missing)[0]))
    if arguments.block:
        if not keep:
            fail("--block needs --keep")
        blocked = layer_list(arguments.block)
        neighbours = cut_neighbours(arguments.lef)
        margin = int(round(BLOCK_MARGIN_UM * dbu))
        holes = {layer: [] for layer in blocked}
        for statement in kept:
            name = net_name(statement)
            if name not in keep:
                continue
            for segment in segments(split_net(statement)[1]):
                for layer, bx1, by1, bx2, by2 in segment_boxes(segment, widths, neighbours, dbu, blocked, "net " + name):
                    holes[layer].append((bx1 - margin, by1 - margin, bx2 + margin, by2 + margin))
        blockages = []
        die = die_area(lines)
        for layer in sorted(blocked):
            for rx1, ry1, rx2, ry2 in complement(die, holes[layer]):
                blockages.append("    - LAYER %s RECT ( %d %d ) ( %d %d ) ;" % (layer, rx1, ry1, rx2, ry2))
        block_start = block_end = None
        for index, line in enumerate(lines):
            if re.match(r"^BLOCKAGES \d+ ;", line):
                block_start = index
            elif line.strip() == "END BLOCKAGES":
                block_end = index
        if block_start is None or block_end is None or not block_end < special_start:
            fail("no BLOCKAGES section before SPECIALNETS")
        count = int(lines[block_start].split()[1])
        lines = (lines[:block_start] + ["BLOCKAGES %d ;" % (count + len(blockages))] + lines[block_start + 1:block_end]
                 + blockages + lines[block_end:])
        shift = len(blockages)
        special_start += shift
        special_end += shift
        nets_start += shift
        nets_end += shift
        print("hold_wires: %d routing blockages on %s, around %s holes"
              % (len(blockages), ", ".join(sorted(blocked)), "/".join(str(len(holes[layer])) for layer in sorted(blocked))))
    special_body = lines[special_start + 1:special_end]
    special_count = int(lines[special_start].split()[1])
    output = (lines[:special_start]
              + ["SPECIALNETS %d ;" % (special_count + len(held))]
              + special_body
              + [line for statement in held for line in statement]
              + lines[special_end:nets_start]
              + ["NETS %d ;" % len(kept)]
              + [line for statement in kept for line in statement]
              + lines[nets_end:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print("hold_wires: %d nets held as special wiring, %d to route (%d with their wiring), "
          "%d regular nets without wiring kept" % (len(held), len(seen), len(keep), len(kept) - len(seen)))


def net_statements(path):
    lines = read_lines(path)
    start, end = section_bounds(lines, "NETS")
    return lines, start, end, split_statements(lines[start + 1:end])


def connection_count(head):
    """Pins and ports that a net statement's connection lines name."""
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(head)))


def splice(arguments):
    lines, start, end, statements = net_statements(arguments.def_[0])
    to_route = read_list(arguments.nets)
    routed = {}
    for statement in net_statements(arguments.routed)[3]:
        name = net_name(statement)
        if name in to_route:
            routed[name] = statement
    missing = to_route - set(routed)
    if missing:
        fail("%d listed nets are not in %s, such as %s" % (len(missing), arguments.routed, sorted(missing)[0]))
    unrouted = [name for name, statement in routed.items()
                if not split_net(statement)[1] and connection_count(split_net(statement)[0]) >= 2]
    if unrouted:
        fail("%d listed nets of two or more pins have no wiring in %s, such as %s"
             % (len(unrouted), arguments.routed, unrouted[0]))
    body = []
    replaced = 0
    for statement in statements:
        name = net_name(statement)
        if name in routed:
            body.extend(routed[name])
            replaced += 1
        else:
            body.extend(statement)
    if replaced != len(routed):
        fail("%d listed nets are not in %s" % (len(routed) - replaced, arguments.def_[0]))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print("hold_wires: wiring of %d nets spliced" % replaced)


ROUTE_WORDS = re.compile(r"^(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)")
VIA_NAME = re.compile(r"\)\s+([A-Za-z][\w]*)\s*$")


def segments(route):
    """The routing segments of a net, each as its text without the keyword."""
    return [line.strip().rstrip(";").strip().replace("+ ROUTED ", "").replace("NEW ", "") for line in route]


def segment_layers(segment, where):
    """The routing layer of a segment, with the cut layer of its via if it ends on one."""
    words = segment.split()
    if not words:
        fail("%s: an empty routing segment" % where)
    layers = {words[0]}
    via = VIA_NAME.search(segment)
    if via and "RECT" not in segment:
        if "_" not in via.group(1):
            fail("%s: via %s has no cut layer before an underscore" % (where, via.group(1)))
        layers.add(via.group(1).split("_")[0])
    return layers


def layer_list(text):
    layers = {name for name in text.split(",") if name}
    if not layers:
        fail("--layers names no layer")
    return layers


def upper(arguments):
    layers = layer_list(arguments.layers)
    listed = read_list(arguments.nets)
    found = []
    seen = set()
    for statement in net_statements(arguments.def_[0])[3]:
        name = net_name(statement)
        if name not in listed:
            continue
        seen.add(name)
        if any(segment_layers(segment, "net " + name) & layers for segment in segments(split_net(statement)[1])):
            found.append(name)
    if listed - seen:
        fail("%d listed nets are not in %s, such as %s" % (len(listed - seen), arguments.def_[0], sorted(listed - seen)[0]))
    with open(arguments.out, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(found)))
    print("hold_wires: %d of %d listed nets have wiring on %s" % (len(found), len(listed), ", ".join(sorted(layers))))


def compare(arguments):
    if len(arguments.def_) != 2:
        fail("compare takes two --def")
    layers = layer_list(arguments.layers) if arguments.layers else None
    wiring = []
    for path in arguments.def_:
        nets = {}
        for statement in net_statements(path)[3]:
            name = net_name(statement)
            found = segments(split_net(statement)[1])
            if layers is not None:
                found = [segment for segment in found if segment_layers(segment, "net " + name) & layers]
            nets[name] = sorted(found)
        wiring.append(nets)
    skip = read_list(arguments.nets) if arguments.nets else set()
    # On some layers, a net that one DEF lacks has no wiring there; in full,
    # a net that one DEF lacks differs
    absent = [] if layers is not None else None
    differ = sorted(name for name in set(wiring[0]) | set(wiring[1])
                    if name not in skip and wiring[0].get(name, absent) != wiring[1].get(name, absent))
    for name in differ[:20]:
        print("hold_wires: wiring of %s differs" % name)
    print("hold_wires: %d nets compared%s, %d differ" % (len(set(wiring[0]) | set(wiring[1]) - skip),
          " on " + ", ".join(sorted(layers)) if layers else "", len(differ)))
    if differ:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["hold", "splice", "compare", "upper"])
    parser.add_argument("--def", dest="def_", action="append", required=True)
    parser.add_argument("--nets")
    parser.add_argument("--lef")
    parser.add_argument("--routed")
    parser.add_argument("--out")
    parser.add_argument("--keep")
    parser.add_argument("--block")
    parser.add_argument("--layers")
    arguments = parser.parse_args()
    if arguments.action == "hold":
        if not (arguments.nets and arguments.lef and arguments.out):
            fail("hold takes --nets, --lef and --out")
        hold(arguments)
    elif arguments.action == "upper":
        if not (arguments.nets and arguments.layers and arguments.out):
            fail("upper takes --nets, --layers and --out")
        upper(arguments)
    elif arguments.action == "splice":
        if not (arguments.nets and arguments.routed and arguments.out):
            fail("splice takes --nets, --routed and --out")
        splice(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
