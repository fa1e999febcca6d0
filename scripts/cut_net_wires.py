#!/usr/bin/env python3
"""A faulty copy of a DEF: the wires (statements with two points or more) of
the first routed net with three pins or more taken out, its vias and patches
kept, so that its pins stand apart from each other.

  cut_net_wires.py IN.def OUT.def
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()
WIRE = re.compile(r"^(\+ ROUTED|NEW) \S+ \( [\d*]+ [\d*]+ \) \( [\d*]+ [\d*]+ \)")
inside = False
net = None
pins = 0
cut = []
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
        continue
    if line.startswith("END NETS") or not inside:
        if cut:
            break
        continue
    text = line.strip()
    if text.startswith("- "):
        if cut:
            break
        net = text.split()[1]
        pins = len(re.findall(r"\( \S+ \S+ \)", text))
        continue
    if pins >= 3 and WIRE.match(text) and not text.startswith("+ ROUTED"):
        cut.append(index)
if not cut:
    sys.exit("cut_net_wires: no net with wires to take out in %s" % source)
print("cut_net_wires: took out %d wires of %s" % (len(cut), net))
skip = set(cut)
with open(target, "w") as handle:
    handle.writelines(line for index, line in enumerate(lines) if index not in skip)
