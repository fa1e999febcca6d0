#!/usr/bin/env python3
"""Nets of an extracted SPEF whose resistor network leaves a pin apart from the others.

  check_readback.py SPEF

Reads each *D_NET's pins (*CONN) and resistors (*RES) and fails, naming them,
if some net's pins do not all join through its resistors. Sign-off extracts
the finished DEF the same way and fails such a net as one without full
parasitics. A net with one pin, or with pins but no resistor section, is
counted apart and fails too where it has more than one pin.
"""

import sys


def nets(path):
    names = {}
    section = None
    current = None
    pins = []
    edges = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and head.startswith("*") and head[1:].isdigit() and len(fields) == 2:
                names[head] = fields[1]
                continue
            if head == "*D_NET":
                current, pins, edges, section = fields[1], [], [], "net"
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                if current is None:
                    raise SystemExit("check_readback: *END outside a net in %s" % path)
                yield names.get(current, current), pins, edges
                current, section = None, None
                continue
            if section == "*CONN" and head in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                edges.append((fields[1], fields[2]))


def pieces(pins, edges):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[find(a)] = find(b)
    return len({find(pin) for pin in pins})


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_readback.py SPEF")
    count = 0
    split = []
    for name, pins, edges in nets(sys.argv[1]):
        count += 1
        if len(pins) > 1 and pieces(pins, edges) > 1:
            split.append((name, pieces(pins, edges), len(pins)))
    if count == 0:
        raise SystemExit("check_readback: FAIL, no net in %s" % sys.argv[1])
    if split:
        for name, parts, total in split[:10]:
            print("check_readback: %s in %d pieces (%d pins)" % (name, parts, total))
        raise SystemExit("check_readback: FAIL, %d of %d nets apart in pieces" % (len(split), count))
    print("check_readback: PASS, %d nets, every pin joined through its resistors" % count)


if __name__ == "__main__":
    main()
