#!/usr/bin/env python3
"""Scan chains of a flat netlist, from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "supply0", "supply1", "tri"}


def net_name(text):
    """One spelling for a net: escaped names lose the backslash and their space."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    """Cells with their pin connections, and the nets joined by assign."""
    with open(path) as netlist_file:
        text = netlist_file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise SystemExit(f"trace: {path} holds {len(modules)} modules, a flat netlist has one")

    cells = {}
    aliases = []
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "assign":
            match = ASSIGN.match(statement)
            if match:
                aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[net_name(name)] = (master, pins)
    return cells, aliases


def trace(cells, aliases, chains):
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # assign a = b joins the two names into one net
    joined = defaultdict(set)
    for left, right in aliases:
        joined[left].add(right)
        joined[right].add(left)

    def same_net(net):
        found = {net}
        todo = [net]
        while todo:
            for other in joined[todo.pop()]:
                if other not in found:
                    found.add(other)
                    todo.append(other)
        return found

    # The chain elements behind some nets, through buffers and inverters
    def next_elements(starts):
        found = []
        todo = list(starts)
        seen = set()
        while todo:
            current, polarity = todo.pop()
            for name in same_net(current):
                if name in seen:
                    continue
                seen.add(name)
                match = re.fullmatch(r"scan_out\[(\d+)\]", name)
                if match:
                    found.append(("out", int(match.group(1)), polarity))
                for cell, pin in loads[name]:
                    master, pins = cells[cell]
                    if SCAN_FLOP.match(master) and pin == "SCD":
                        found.append(("flop", cell, polarity))
                    elif LOCKUP_LATCH.match(master) and pin == "D":
                        found.append(("latch", cell, polarity))
                    elif BUFFER.match(master) and pin == "A" and "X" in pins:
                        todo.append((pins["X"], polarity))
                    elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                        todo.append((pins["Y"], not polarity))
        return found

    results = []
    on_chain = set()
    for chain in range(chains):
        starts = [(f"scan_in[{chain}]", False)]
        flops = 0
        latches = []
        visited = set()
        error = None
        inverted = False
        while True:
            found = next_elements(starts)
            if len(found) == 0:
                error = f"the chain stops after {flops} flops, at {starts[0][0]}"
                break
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                error = f"the chain branches after {flops} flops, to {names}"
                break
            kind, element, inverted = found[0]
            if kind == "out":
                if element != chain:
                    error = f"the chain reaches scan_out[{element}]"
                break
            if element in visited:
                error = f"the chain loops at {element}"
                break
            visited.add(element)
            master, pins = cells[element]
            if kind == "flop":
                flops += 1
                on_chain.add(element)
            else:
                latches.append(element)
            starts = []
            if "Q" in pins:
                starts.append((pins["Q"], inverted))
            if "Q_N" in pins:
                starts.append((pins["Q_N"], not inverted))
        if error is None and flops == 0:
            error = "the chain holds no scan flop"
        results.append((chain, flops, inverted, latches, error))

    unchained = sorted(name for name, (master, pins) in cells.items()
                       if SCAN_FLOP.match(master) and name not in on_chain)
    return results, unchained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the bench's +lengthN and +invertedN")
    args = parser.parse_args()

    cells, aliases = read_netlist(args.netlist)
    results, unchained = trace(cells, aliases, args.chains)

    failed = False
    plusargs = []
    for chain, flops, inverted, latches, error in results:
        extra = ""
        if latches:
            extra += f", lockup {' '.join(latches)}"
        if inverted:
            extra += ", inverted"
        if error:
            failed = True
            print(f"trace chain {chain}: FAIL, {error}")
        else:
            print(f"trace chain {chain}: {flops} scan flops{extra}")
        plusargs.append(f"+length{chain}={flops}")
        plusargs.append(f"+inverted{chain}={int(inverted)}")
    if unchained:
        failed = True
        print(f"trace: FAIL, {len(unchained)} scan flops on no chain, such as {unchained[0]}")

    if args.plusargs:
        with open(args.plusargs, "w") as plusargs_file:
            plusargs_file.write("\n".join(plusargs) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
