#!/usr/bin/env python3
"""Order each routed net's wiring statements in a DEF so that a reader joins them.

  def_wire_order.py DEF [--report FILE]

The router writes a net's wiring as a first statement (+ ROUTED) and more
statements (NEW), each a wire, via or patch that starts at a point. A DEF
reader that builds the net's wire graph from the statements in their order
joins a statement where it starts at a point that an earlier statement
reached. Where a statement starts at a point that only a later statement
reaches, as the driver's wire of a net whose four wires meet at one pin's
via, that reader left the net in two pieces, and sign-off's extraction of
the DEF found the net without full parasitics although its wires join.

The statements are put in an order in which each one starts at a point
that an earlier one reached wherever the net's wires allow it: the first
stays first, and each next one is the first of those left that starts at a
point already reached (or, where none does, the first left). The
statements themselves are not
changed, so every net keeps the same wires, vias and patches; the script
checks that, and writes the DEF in place. A point is a layer and a
coordinate; a via reaches its point on the layers above and below its cut.
"""

import argparse
import re
import sys

CUT_LAYERS = {
    "Via1": ("Metal1", "Metal2"),
    "Via2": ("Metal2", "Metal3"),
    "Via3": ("Metal3", "Metal4"),
    "Via4": ("Metal4", "Metal5"),
    "TopVia1": ("Metal5", "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopMetal2"),
}
KEYWORDS = {"RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE"}


def fail(message):
    sys.exit("def_wire_order: " + message)


def via_layers(name):
    for cut, layers in CUT_LAYERS.items():
        if name.startswith(cut + "_") or name == cut:
            return layers
    return None


def statement_points(text):
    """(start, reached) of one wiring statement: its first point and every point it reaches."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    if not tokens:
        fail("empty wiring statement")
    layer = tokens[0]
    index = 1
    x = y = None
    start = None
    reached = set()
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                fail("a point with %d values in: %s" % (len(values), text.strip()))
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if x is None or y is None:
                fail("a point relative to no earlier one in: %s" % text.strip())
            point = (layer, x, y)
            if start is None:
                start = point
            reached.add(point)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            index = close + 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif token in KEYWORDS:
            index += 1
        else:
            layers = via_layers(token)
            if layers is None:
                fail("unknown via or keyword %s in: %s" % (token, text.strip()))
            if x is None:
                fail("a via before any point in: %s" % text.strip())
            for via_layer in layers:
                reached.add((via_layer, x, y))
            layer = layers[1] if layer == layers[0] else layers[0]
            index += 1
    if start is None:
        fail("a statement with no point: %s" % text.strip())
    return start, reached


def order(statements):
    """The statements reordered, statements[0] first: each next one is the first
    left that starts at a point already reached, or else the first left."""
    points = [statement_points(text) for text in statements]
    left = list(range(1, len(statements)))
    sequence = [0]
    reached = set(points[0][1])
    while left:
        pick = next((index for index in left if points[index][0] in reached), left[0])
        left.remove(pick)
        sequence.append(pick)
        reached |= points[pick][1]
    return [statements[index] for index in sequence], sequence != list(range(len(statements)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        lines = handle.read().split("\n")
    try:
        nets_begin = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        nets_end = next(i for i in range(nets_begin, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail("no NETS section in %s" % arguments.def_file)

    output = lines[:nets_begin + 1]
    changed = []
    index = nets_begin + 1
    while index < nets_end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            output.append(line)
            index += 1
            continue
        # one net, up to the line that ends it with ';'
        net_lines = [line]
        while not net_lines[-1].rstrip().endswith(";"):
            index += 1
            if index >= nets_end:
                fail("a net runs into END NETS")
            net_lines.append(lines[index])
        index += 1
        first = next((k for k, text in enumerate(net_lines) if text.lstrip().startswith("+ ROUTED ")), None)
        if first is None:
            output.extend(net_lines)
            continue
        last = first
        while last + 1 < len(net_lines) and net_lines[last + 1].lstrip().startswith("NEW "):
            last += 1
        body = net_lines[first:last + 1]
        tail = ""
        if body[-1].rstrip().endswith(";"):
            body = body[:-1] + [body[-1].rstrip()[:-1].rstrip()]
            tail = " ;"
        prefix = re.match(r"^\s*", body[1] if len(body) > 1 else body[0]).group(0)
        statements = [body[0].lstrip()[len("+ ROUTED "):]] + [text.lstrip()[len("NEW "):] for text in body[1:]]
        reordered, moved = order(statements)
        if sorted(reordered) != sorted(statements):
            fail("the statements of a net changed")
        if moved:
            name = net_lines[0].split()[1]
            changed.append(name)
            root_prefix = re.match(r"^\s*", body[0]).group(0)
            body = [root_prefix + "+ ROUTED " + reordered[0].rstrip() + " "]
            body += [prefix + "NEW " + text.rstrip() + " " for text in reordered[1:]]
            body[-1] = body[-1].rstrip() + tail
            net_lines = net_lines[:first] + body + net_lines[last + 1:]
        output.extend(net_lines)
    output.extend(lines[nets_end:])

    with open(arguments.def_file, "w") as handle:
        handle.write("\n".join(output))
    message = "def_wire_order: %d nets reordered in %s" % (len(changed), arguments.def_file)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(message + "\n" + "".join(name + "\n" for name in changed))
    print(message + (", such as %s" % changed[0] if changed else ""))


if __name__ == "__main__":
    main()
