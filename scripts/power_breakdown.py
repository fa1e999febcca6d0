#!/usr/bin/env python3
"""Power breakdown report of a routed layout on the workload, from the tables of scripts/power_breakdown.tcl."""

import argparse
import csv
import fnmatch
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

MW = 1e3

# Units of the block in report order; split units get a row per sub-unit
UNITS = [
    ("u_input", "input", None),
    ("u_line_buffer", "line buffer", None),
    ("u_column_sum", "column sums", r"u_cs\[\d+\]|u_outer_product"),
    ("u_covariance", "covariance former", None),
    ("u_solver", "solver", r"g_lane\[\d+\]"),
    ("u_output", "output", None),
    ("u_fifo", "FIFO", None),
]
TOP_ROWS = [
    ("top/clock", "clock network at the top"),
    ("top/repair", "hold and repair cells at the top"),
    ("top/logic", "other logic at the top"),
    ("top/spare", "spare cells"),
    ("top/physical", "fill, antenna and tie cells at the top"),
]


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        raise InputError(f"{where}: not a finite number: {text!r}")
    return value


def read_tsv(path, header):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first.split("\t") != header:
            raise InputError(f"{path}:1: header is {first!r}, expected {chr(9).join(header)!r}")
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or "" in fields:
                raise InputError(f"{path}:{line_number}: unparsed line: {line.rstrip()[:120]!r}")
            rows.append((f"{path}:{line_number}", fields))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def file_line(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return f"{path}  ({os.path.getsize(path)} bytes, sha256 {digest.hexdigest()[:16]})"


# Inputs

def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_only_internal_w"]
    instances = {}
    for where, fields in read_tsv(path, header):
        name, cell = fields[0], fields[1]
        if name in instances:
            raise InputError(f"{where}: instance {name} listed twice")
        clock_only = None if fields[5] == "-" else number(fields[5], where)
        instances[name] = {
            "cell": cell,
            "internal": number(fields[2], where),
            "switching": number(fields[3], where),
            "leakage": number(fields[4], where),
            "clock_only": clock_only,
        }
    return instances


def read_network(path, instances):
    header = ["kind", "instance", "pin", "role", "clock", "parent", "gate"]
    cells, sinks = {}, {}
    for where, (kind, name, pin, role, clock, parent, gate) in read_tsv(path, header):
        if name not in instances:
            raise InputError(f"{where}: {name} is not in the power table")
        entry = {"pin": pin, "role": role, "clock": clock, "parent": parent, "gate": gate}
        if kind == "cell" and role in ("buffer", "inverter", "gate"):
            cells[name] = entry
        elif kind == "sink" and role in ("register", "macro", "other"):
            sinks[name] = entry
        else:
            raise InputError(f"{where}: unknown kind {kind!r} or role {role!r}")
    for name, entry in list(cells.items()) + list(sinks.items()):
        parent = entry["parent"]
        if not parent.startswith("port:") and parent not in cells:
            raise InputError(f"{path}: the parent {parent} of {name} is not a clock network cell")
    return cells, sinks


def read_pins(path):
    pins = {}
    for where, (pin, density, duty) in read_tsv(path, ["pin", "density_per_s", "duty"]):
        pins[pin] = (number(density, where), number(duty, where))
    return pins


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as problem:
        raise InputError(f"{path}: unparsed JSON: {problem}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures section")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "workload_ns"]
    values = {}
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: no figure {key}")
        values[key] = float(figures[key])
    for key in ["verdict", "version", "name", "top"]:
        if not isinstance(report.get(key), str):
            raise InputError(f"{path}: no {key}")
        values[key] = report[key]
    return values


def read_bench_log(path, clocks):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    found = {"cycles": {}}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.fullmatch(r"case (\S+): (\d+) words, (\d+) strips, (\d+) scores", line)
            if match:
                found["case"] = match.group(1)
                found["words"], found["strips"], found["scores"] = map(int, match.group(2, 3, 4))
            match = re.fullmatch(r"FIGURE cycles_per_pixel (\S+)", line)
            if match:
                found["cycles_per_pixel"] = number(match.group(1), path)
            match = re.fullmatch(r"SIGNOFF clock (\S+) (\S+) (\d+)", line)
            if match:
                found["cycles"][match.group(1)] = (number(match.group(2), path), int(match.group(3)))
            if line == "BENCH PASS":
                found["pass"] = True
            if line.startswith("test ") and "test" not in found:
                found["test"] = line
    for key, text in [("test", "test line"), ("case", "case line"), ("cycles_per_pixel", "cycles_per_pixel figure"),
                      ("pass", "BENCH PASS line")]:
        if key not in found:
            raise InputError(f"{path}: no {text}")
    for clock in clocks:
        if clock not in found["cycles"]:
            raise InputError(f"{path}: no cycle count of {clock}")
    return found


def read_stimulus(path):
    """Strips of the stimulus: (line length, window, pixels) for each configuration word."""
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    strips, words = [], 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            text = line.strip()
            if text.startswith("//") or not text:
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{16}", text):
                raise InputError(f"{path}:{line_number}: unparsed line: {text[:40]!r}")
            words += 1
            word = int(text, 16)
            if word >> 63:
                strips.append({"length": ((word >> 32) & 0xFF) + 1,
                               "window": 7 if (word >> 40) & 1 else 9, "pixels": 0})
            elif strips:
                strips[-1]["pixels"] += 1
    if not strips:
        raise InputError(f"{path}: no configuration word")
    return words, strips


def read_counts(path, prefix, test_line):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    counts, passed, test = {}, False, None
    fields = ["cycles", "enabled", "read", "write", "idle", "both", "unknown"]
    pattern = r"SRAM_COUNT (\S+) " + " ".join(f"{field} (\\d+)" for field in fields)
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if line.startswith("test ") and test is None:
                test = line
            if not line.startswith("SRAM_COUNT"):
                continue
            match = re.fullmatch(pattern, line)
            if not match:
                raise InputError(f"{path}:{line_number}: unparsed line: {line[:120]!r}")
            scope = match.group(1)
            if not scope.startswith(prefix) or not scope.endswith(".u_power_count"):
                raise InputError(f"{path}:{line_number}: scope {scope} is not under {prefix}")
            name = scope[len(prefix):-len(".u_power_count")]
            counts[name] = dict(zip(fields, map(int, match.groups()[1:])))
    if not passed:
        raise InputError(f"{path}: no BENCH PASS line")
    if test != test_line:
        raise InputError(f"{path}: the count run is {test!r}, the activity run {test_line!r}")
    if not counts:
        raise InputError(f"{path}: no SRAM_COUNT line")
    return counts


# Schedule of the macros (specification, sections Column step, Line buffer
# and Column sums): reads of rows before the strip, of columns below zero,
# and re-reads of columns below zero are not needed

def needed_accesses(strips, slots):
    line = defaultdict(lambda: [0, 0])
    column = [0, 0]
    for strip in strips:
        length, window, pixels = strip["length"], strip["window"], strip["pixels"]
        half = (window - 1) // 2
        for index in range(pixels):
            row, col = divmod(index, length)
            line[row % slots][1] += 1
            if row - window >= 0:
                line[(row - window) % slots][0] += 1
            for guard in range(3):
                guard_row = row - half - 1 + guard
                if guard_row >= 0 and col - half + 1 >= 0:
                    line[guard_row % slots][0] += 1
            column[0] += (row >= 1) + (col - window >= 0)
            column[1] += 1
    return line, column


# Classification

def unit_row(name, sub_patterns):
    if "." not in name:
        return None
    unit, rest = name.split(".", 1)
    pattern = sub_patterns.get(unit)
    if pattern is None:
        return unit
    sub = rest.split(".", 1)[0] if "." in rest else None
    if sub is not None and re.fullmatch(pattern, sub):
        return f"{unit}/{sub}"
    return f"{unit}/own"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", required=True, help="sign-off run folder, named in the header")
    parser.add_argument("--report-json", required=True, help="sign-off's report of that run")
    parser.add_argument("--bench-log", required=True, help="bench log of the activity run")
    parser.add_argument("--data", required=True, help="tables of the power script")
    parser.add_argument("--counts", required=True, help="log of the SRAM access count run")
    parser.add_argument("--count-prefix", default="rxd_tb.dut.")
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--input", action="append", default=[], help="NAME=PATH of an input, for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", default="clk_core clk_mem")
    parser.add_argument("--core-clock", default="clk_core")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--toggle-limit", type=float, default=0.25)
    parser.add_argument("--line-slots", type=int, default=9)
    parser.add_argument("--repair-names", default=r"(hold|rebuffer|fanout|load_slew|split|wire|remap|max_cap|max_length)\d+")
    parser.add_argument("--clock-names", default="clkbuf_* clkinv* clock_*")
    parser.add_argument("--physical-cells", default=r"sg13g2_(fill|decap|antennanp|tiehi|tielo)\w*")
    args = parser.parse_args()

    try:
        report = build(args)
    except InputError as problem:
        print(f"ERROR power breakdown: {problem}")
        return 2
    return report


def build(args):
    clocks = args.clocks.split()
    bench_log = args.bench_log
    signoff = read_report(args.report_json)
    bench = read_bench_log(bench_log, clocks)
    instances = read_instances(os.path.join(args.data, "power_instances.tsv"))
    cells, sinks = read_network(os.path.join(args.data, "clock_network.tsv"), instances)
    pins = read_pins(os.path.join(args.data, "activity_pins.tsv"))
    words, strips = read_stimulus(args.stimulus)
    counts = read_counts(args.counts, args.count_prefix, bench["test"])

    # The stimulus must be the one that the bench ran
    pixels = sum(strip["pixels"] for strip in strips)
    scores = sum(max(0, strip["pixels"] // strip["length"] - strip["window"] + 1) * (strip["length"] - strip["window"] + 1)
                 + (max(0, strip["pixels"] % strip["length"] - strip["window"] + 1)
                    if strip["pixels"] // strip["length"] >= strip["window"] - 1 else 0)
                 for strip in strips)
    if (words, len(strips), scores) != (bench["words"], bench["strips"], bench["scores"]):
        raise InputError(f"{args.stimulus}: {words} words, {len(strips)} strips and {scores} scores, but the "
                         f"bench ran {bench['words']}, {bench['strips']} and {bench['scores']}")
    period_ns, cycles = bench["cycles"][args.core_clock]
    for clock in clocks:
        if clock not in pins:
            raise InputError(f"{args.data}: no activity of clock port {clock}")
    clock_rate = {clock: pins[clock][0] / 2 for clock in clocks}
    run_cycles = clock_rate[args.core_clock] * signoff["workload_ns"] * 1e-9
    if abs(run_cycles - cycles) > 0.001 * cycles:
        raise InputError(f"{bench_log}: {cycles} {args.core_clock} cycles, but the activity and workload time "
                         f"give {run_cycles:.0f}")

    repair = re.compile(args.repair_names)
    physical = re.compile(args.physical_cells)
    sub_patterns = {unit: pattern for unit, _, pattern in UNITS if pattern}

    # Units of the block must all be there
    top_units = {name.split(".", 1)[0] for name in instances if "." in name}
    for unit, _, _ in UNITS:
        if unit not in top_units:
            raise InputError(f"no cell of unit {unit} in the power table")
    other_units = sorted(top_units - {unit for unit, _, _ in UNITS})

    def row_of(name, entry):
        row = unit_row(name, sub_patterns)
        if row is not None:
            return row
        if name.startswith("spare_"):
            return "top/spare"
        if name in cells:
            return "top/clock"
        if physical.fullmatch(entry["cell"]):
            return "top/physical"
        if repair.fullmatch(name):
            return "top/repair"
        return "top/logic"

    # Groups
    groups = defaultdict(lambda: [0.0, 0])
    repair_kinds = defaultdict(lambda: [0.0, 0])
    unclocked = []

    def add(group, value, count=1):
        groups[group][0] += value
        groups[group][1] += count

    for name, entry in instances.items():
        dynamic = entry["internal"] + entry["switching"]
        add("leakage", entry["leakage"])
        sink = sinks.get(name)
        if name.startswith("spare_"):
            add("spare", dynamic)
        elif name in cells:
            role = cells[name]["role"]
            add("clock gates" if role == "gate" else "clock buffers", entry["internal"])
            add("clock wires", entry["switching"])
        elif sink is not None and sink["role"] == "register":
            if entry["clock_only"] is None:
                raise InputError(f"register {name} has no clock-only power")
            add("register clock pins", entry["clock_only"])
            add("register data internal", entry["internal"] - entry["clock_only"])
            add("register switching", entry["switching"])
        elif sink is not None and sink["role"] == "macro":
            add("macros", dynamic)
        elif physical.fullmatch(entry["cell"]):
            add("physical", dynamic)
        elif entry["clock_only"] is not None:
            raise InputError(f"{name} has clock-only power but is no register sink")
        elif re.fullmatch(r"sg13g2_s?d\w*", entry["cell"]) and not re.fullmatch(r"sg13g2_dlygate\w*", entry["cell"]):
            unclocked.append(name)
            add("unclocked registers", dynamic)
        else:
            add("combinational", dynamic)
            last = name.rsplit(".", 1)[-1]
            if repair.fullmatch(last):
                kind = re.match(r"[a-z_]+?(?=\d)", last).group(0)
                add("repair", dynamic)
                repair_kinds[kind][0] += dynamic
                repair_kinds[kind][1] += 1

    total = sum(entry["internal"] + entry["switching"] + entry["leakage"] for entry in instances.values())
    listed = ["clock buffers", "clock gates", "clock wires", "register clock pins", "register data internal",
              "register switching", "combinational", "macros", "physical", "spare", "unclocked registers", "leakage"]
    summed = sum(groups[group][0] for group in listed)
    if abs(summed - total) > 1e-9 * max(1.0, abs(total)) + 1e-12:
        raise InputError(f"the groups add up to {summed * MW:.6f} mW, the cells to {total * MW:.6f} mW")

    # Units, and the clock network's power shared out by the sinks below each cell
    row_power = defaultdict(float)
    row_cells = Counter()
    row_registers = Counter()
    row_gated = Counter()
    for name, entry in instances.items():
        row = row_of(name, entry)
        row_power[row] += entry["internal"] + entry["switching"] + entry["leakage"]
        row_cells[row] += 1

    below = defaultdict(Counter)
    gate_registers = Counter()
    gate_macros = Counter()
    for name, sink in sinks.items():
        if sink["role"] == "other":
            continue
        row = row_of(name, instances[name])
        if sink["role"] == "register":
            row_registers[row] += 1
            if sink["gate"] != "-":
                row_gated[row] += 1
        parent = sink["parent"]
        while not parent.startswith("port:"):
            below[parent][row] += 1
            if cells[parent]["role"] == "gate":
                (gate_registers if sink["role"] == "register" else gate_macros)[parent] += 1
            parent = cells[parent]["parent"]

    shared = defaultdict(float)
    for name, cell in cells.items():
        entry = instances[name]
        value = entry["internal"] + entry["switching"] + entry["leakage"]
        shared[row_of(name, entry)] -= value
        owner = name
        while not below[owner]:
            owner = cells[owner]["parent"]
            if owner.startswith("port:"):
                raise InputError(f"clock network cell {name} has no sink below it or above it")
        weights = below[owner]
        count = sum(weights.values())
        for row, weight in weights.items():
            shared[row] += value * weight / count

    # Text and CSV output
    os.makedirs(args.out, exist_ok=True)
    text = []
    tables = {}

    def table(key, title, headers, rows, formats, note=None):
        tables[key] = (headers, rows)
        text.append(title)
        text.append("-" * len(title))
        cells_text = [[format_cell(value, spec) for value, spec in zip(row, formats)] for row in rows]
        widths = [max(len(str(header)), *(len(row[index]) for row in cells_text)) if cells_text else len(header)
                  for index, header in enumerate(headers)]
        align = [all(isinstance(row[index], (int, float)) or row[index] == "" for row in rows) for index in range(len(headers))]
        def line(values):
            return "  ".join(value.rjust(width) if right else value.ljust(width)
                             for value, width, right in zip(values, widths, align)).rstrip()
        text.append(line([str(header) for header in headers]))
        text.append(line(["-" * width for width in widths]))
        for row in cells_text:
            text.append(line(row))
        if note:
            text.append("")
            text.extend(note)
        text.append("")

    def share(value):
        return 100 * value / total

    # Header
    text.append(f"Power breakdown of {signoff['name']} ({signoff['top']}) at the typical corner on the "
                f"{bench['case']} bench run")
    text.append("Generated by scripts/power_breakdown.py from the tables of scripts/power_breakdown.tcl; do not edit")
    text.append("")
    text.append(f"Sign-off run: {os.path.abspath(args.run)} (signoff {signoff['version']}, verdict {signoff['verdict']})")
    text.append(f"  sign-off report: {file_line(args.report_json)}")
    for item in args.input:
        label, _, path = item.partition("=")
        for each in path.split():
            if not os.path.isfile(each):
                raise InputError(f"missing file {each}")
            text.append(f"  {label}: {file_line(each)}")
    text.append(f"  bench log: {file_line(bench_log)}")
    text.append(f"  stimulus: {file_line(args.stimulus)}")
    text.append(f"  SRAM access count: {file_line(args.counts)}")
    text.append(f"Workload: {pixels} pixels in {len(strips)} strip{'s' if len(strips) > 1 else ''} ("
                + "; ".join(f"{strip['pixels']} pixels, {strip['length']} columns, {strip['window']}x"
                            f"{strip['window']} window" for strip in strips) + ")")
    text.append(f"  {cycles} {args.core_clock} cycles of {period_ns:g} ns, {cycles / pixels:.2f} a pixel over the "
                f"whole run (the bench's figure is {bench['cycles_per_pixel']:g} a pixel)")
    text.append("")

    # Totals
    difference = total * MW - signoff["power_mw"]
    difference_pct = 100 * difference / signoff["power_mw"]
    internal = sum(entry["internal"] for entry in instances.values()) * MW
    switching = sum(entry["switching"] for entry in instances.values()) * MW
    leakage = groups["leakage"][0] * MW
    clock_cells_power = sum(instances[name]["internal"] + instances[name]["switching"] + instances[name]["leakage"]
                            for name in cells) * MW
    register_power = sum(instances[name]["internal"] + instances[name]["switching"] + instances[name]["leakage"]
                         for name, sink in sinks.items() if sink["role"] == "register") * MW
    macro_power = sum(instances[name]["internal"] + instances[name]["switching"] + instances[name]["leakage"]
                      for name, sink in sinks.items() if sink["role"] == "macro") * MW
    table("totals", "Totals against sign-off's power figure (mW)",
          ["figure", "this breakdown", "sign-off", "difference", "difference %"],
          [["total", total * MW, signoff["power_mw"], difference, difference_pct],
           ["internal", internal, signoff["internal_power_mw"], internal - signoff["internal_power_mw"], None],
           ["switching", switching, signoff["switching_power_mw"], switching - signoff["switching_power_mw"], None],
           ["leakage", leakage, signoff["leakage_power_mw"], leakage - signoff["leakage_power_mw"], None],
           ["clock network cells (sign-off: clock)", clock_cells_power, signoff["clock_power_mw"],
            clock_cells_power - signoff["clock_power_mw"], None],
           ["registers on the clock network (sign-off: sequential)", register_power, signoff["sequential_power_mw"],
            register_power - signoff["sequential_power_mw"], None],
           ["macros (sign-off: macro)", macro_power, signoff["macro_power_mw"], macro_power - signoff["macro_power_mw"], None]],
          [None, ".3f", ".3f", "+.3f", "+.3f"],
          ["Only the total is held to the limit. Sign-off's own groups are shown beside the sums of this",
           "breakdown over the same cells: every clock network cell, every register on the network (the spare",
           "flops included) and the macros. The net from each clock port to its first cell is driven by the",
           "port and has no power in either figure."])

    # Groups
    def group_row(label, key, indent=0):
        value, count = groups[key]
        return ["  " * indent + label, count, value * MW, share(value)]

    group_rows = [
        ["clock network", groups["clock buffers"][1] + groups["clock gates"][1],
         sum(groups[key][0] for key in ["clock buffers", "clock gates", "clock wires", "register clock pins"]) * MW,
         share(sum(groups[key][0] for key in ["clock buffers", "clock gates", "clock wires", "register clock pins"]))],
        group_row("clock buffers and inverters, internal", "clock buffers", 1),
        group_row("clock gates (sg13g2_slgcp_1), internal", "clock gates", 1),
        group_row("clock wires, switching of the clock nets", "clock wires", 1),
        group_row("register clock pins, internal with the clock alone", "register clock pins", 1),
        group_row("register internal power otherwise", "register data internal"),
        group_row("register outputs, switching", "register switching"),
        group_row("combinational logic, internal and switching", "combinational"),
    ]
    group_rows.append(group_row("hold and repair cells", "repair", 1))
    for kind in sorted(repair_kinds):
        value, count = repair_kinds[kind]
        group_rows.append([f"    {kind}*", count, value * MW, share(value)])
    group_rows += [
        group_row("SRAM macros, internal and switching", "macros"),
        group_row("fill, antenna and tie cells, internal and switching", "physical"),
        group_row("spare cells (spare_*), internal and switching", "spare"),
    ]
    if unclocked:
        group_rows.append(group_row("registers off the clock network", "unclocked registers"))
    group_rows += [group_row("leakage, all cells", "leakage"), ["total", len(instances), total * MW, 100.0]]
    clock_sinks = sum(1 for sink in sinks.values() if sink["role"] == "register")
    tree = {name for name, cell in cells.items() if cell["role"] != "gate"}
    named = {name for name in instances if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.clock_names.split())}
    other_sinks = sorted(name for name, sink in sinks.items() if sink["role"] == "other")
    table("groups", "Power by group", ["group", "cells", "mW", "%"], group_rows, [None, "d", ".3f", ".2f"],
          ["The clock network was traced from the ports " + " and ".join(clocks) + " through buffers, inverters and",
           f"clock gates to {clock_sinks} register clock pins and "
           f"{sum(1 for sink in sinks.values() if sink['role'] == 'macro')} macro clock pins"
           + (f", and {len(other_sinks)} other pins ({', '.join(other_sinks[:5])})." if other_sinks else "; it reaches no other pin."),
           "The register clock pins' power is the registers' internal power computed a second time with every",
           "pin but the clock (D, SCD, SCE, RESET_B, Q) given no transitions and its duty kept. The rest of the",
           "registers' internal power is listed as 'otherwise'. The spare flops are counted with the spare",
           "cells. Hold and repair cells are found by their names; they are buffers, inverters and delay",
           "cells, and the remap* cells are gates that the repair mapped anew.",
           f"Of the {len(tree)} traced buffers and inverters, {len(tree - named)} have a name other than "
           f"{', '.join(args.clock_names.split())},",
           f"and {len(named - tree)} cells with such a name are off the network."])

    # Units
    labels = {unit: label for unit, label, _ in UNITS}
    order = []
    for unit, label, pattern in UNITS:
        if pattern:
            subs = sorted({row for row in row_power if row.startswith(unit + "/") and row != unit + "/own"},
                          key=lambda row: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", row)])
            order.append((unit, label, subs + [unit + "/own"]))
        else:
            order.append((unit, label, [unit]))
    for unit in other_units:
        order.append((unit, None, [unit]))
    unit_rows = []
    for unit, label, rows in order:
        own = sum(row_power[row] for row in rows)
        with_clock = own + sum(shared[row] for row in rows)
        unit_rows.append([f"{label} ({unit})" if label else unit, sum(row_cells[row] for row in rows),
                          sum(row_registers[row] for row in rows), own * MW, share(own), with_clock * MW, share(with_clock)])
        if len(rows) > 1:
            for row in rows:
                sub = row.split("/", 1)[1]
                unit_rows.append([f"  {'own cells' if sub == 'own' else unit + '.' + sub}", row_cells[row],
                                  row_registers[row], row_power[row] * MW, share(row_power[row]),
                                  (row_power[row] + shared[row]) * MW, share(row_power[row] + shared[row])])
    for row, label in TOP_ROWS:
        unit_rows.append([label, row_cells[row], row_registers[row], row_power[row] * MW, share(row_power[row]),
                          (row_power[row] + shared[row]) * MW, share(row_power[row] + shared[row])])
    unit_rows.append(["total", len(instances), sum(row_registers.values()), total * MW, 100.0,
                      sum(row_power[row] + shared[row] for row in row_power) * MW, 100.0])
    table("units", "Power by unit (internal, switching and leakage)",
          ["unit", "cells", "registers", "cells mW", "%", "with clock network mW", "%"], unit_rows,
          [None, "d", "d", ".3f", ".2f", ".3f", ".2f"],
          ["'cells' holds the power of the cells named in each unit, clock gates inside a unit included.",
           "'with clock network' takes the power of every clock network cell (buffers, inverters and gates)",
           "from its own row and shares it out among the units of the register and macro clock pins below it,",
           "by count; a cell with nothing below it shares in the proportions of the cell that drives it."])

    # Clock gating by unit
    gating_rows = []
    for unit, label, rows in order:
        registers = sum(row_registers[row] for row in rows)
        gated = sum(row_gated[row] for row in rows)
        gating_rows.append([f"{label} ({unit})" if label else unit, registers, gated, 100 * gated / registers if registers else None])
        if len(rows) > 1:
            for row in rows:
                sub = row.split("/", 1)[1]
                registers, gated = row_registers[row], row_gated[row]
                gating_rows.append([f"  {'own cells' if sub == 'own' else unit + '.' + sub}", registers, gated,
                                    100 * gated / registers if registers else None])
    for row, label in TOP_ROWS:
        if row_registers[row]:
            gating_rows.append([label, row_registers[row], row_gated[row], 100 * row_gated[row] / row_registers[row]])
    all_registers, all_gated = sum(row_registers.values()), sum(row_gated.values())
    gating_rows.append(["total", all_registers, all_gated, 100 * all_gated / all_registers])
    table("gating_units", "Registers behind a clock gate, by unit", ["unit", "registers", "behind a gate", "%"], gating_rows,
          [None, "d", "d", ".1f"])

    # Clock gates
    gate_rows = []
    for name in sorted(name for name, cell in cells.items() if cell["role"] == "gate"):
        key = f"{name}.GATE"
        if key not in pins:
            raise InputError(f"{args.data}: no activity of {key}")
        entry = instances[name]
        gate_rows.append([name, cells[name]["clock"], pins[key][1], gate_registers[name], gate_macros[name],
                          (entry["internal"] + entry["switching"]) * MW])
    opened = sum(row[2] * row[3] for row in gate_rows)
    behind = sum(row[3] for row in gate_rows)
    table("gates", f"Clock gates: enable duty on the workload (share of cycles open) and registers behind each",
          ["gate", "clock", "open", "registers", "macros", "mW"], gate_rows, [None, None, ".4f", "d", "d", ".4f"],
          [f"{len(gate_rows)} gates with {behind} registers behind them, open {opened / behind:.3f} of the cycles "
           "on average over those registers. The duty is the GATE pin's share of time high." if behind else
           "No register is behind a clock gate."])

    # Registers clocked every cycle that rarely load
    slow = defaultdict(lambda: {"count": 0, "toggles": 0.0, "power": 0.0, "clock": 0.0, "unit": None})
    ungated = 0
    for name, sink in sinks.items():
        if sink["role"] != "register" or sink["gate"] != "-":
            continue
        ungated += 1
        key = f"{name}.{'Q'}"
        if key not in pins:
            raise InputError(f"{args.data}: no activity of {key}")
        toggles = pins[key][0] / clock_rate[sink["clock"]]
        if toggles >= args.toggle_limit:
            continue
        if name.startswith("spare_"):
            register = "spare flops (spare_*)"
        elif "$" in name:
            register = re.sub(r"(\[\d+\])*(\$_\w+_)?$", "", name)
        else:
            register = re.sub(r"_\d+$", "", name)
        entry = instances[name]
        group = slow[register]
        group["count"] += 1
        group["toggles"] += toggles
        group["power"] += entry["internal"] + entry["switching"] + entry["leakage"]
        group["clock"] += entry["clock_only"]
        group["unit"] = row_of(name, entry)
    slow_rows = sorted(([register, group["count"], group["toggles"] / group["count"], group["power"] * MW,
                         group["clock"] * MW] for register, group in slow.items()), key=lambda row: -row[3])
    slow_count = sum(row[1] for row in slow_rows)
    slow_power = sum(row[3] for row in slow_rows)
    slow_clock = sum(row[4] for row in slow_rows)
    shown = slow_rows[:40]
    table("slow_registers", f"Registers clocked every cycle that load less than one cycle in four "
          f"(Q below {args.toggle_limit} toggles a cycle), by register",
          ["register", "flops", "Q toggles a cycle", "mW", "clock pins mW"],
          shown + [[f"total of {len(slow_rows)} registers", slow_count, None, slow_power, slow_clock]],
          [None, "d", ".4f", ".3f", ".3f"],
          [f"{ungated} registers are clocked every cycle; {slow_count} of them ({share(slow_power / MW):.1f}% of the total power)",
           f"toggle their Q less than {args.toggle_limit} times a cycle."
           + (f" The 40 registers of most power are shown; the CSV lists all {len(slow_rows)}." if len(slow_rows) > 40 else "")])
    tables["slow_registers"] = (tables["slow_registers"][0], slow_rows)

    # SRAM macros
    line_needed, column_needed = needed_accesses(strips, args.line_slots)
    macros = sorted(name for name, sink in sinks.items() if sink["role"] == "macro")
    if len(macros) != len(counts) or set(macros) != set(counts):
        missing = sorted(set(macros) - set(counts))
        extra = sorted(set(counts) - set(macros))
        raise InputError(f"{args.counts}: no count for {missing[:3]}" if missing else f"{args.counts}: counts for "
                         f"macros that the layout lacks: {extra[:3]}")
    sram_rows = []
    totals = defaultdict(float)
    for name in macros:
        match_line = re.fullmatch(r"u_line_buffer\.u_slot\[(\d+)\]\..*", name)
        match_column = re.fullmatch(r"u_column_sum\.u_cs\[(\d+)\]\..*", name)
        if match_line:
            reads, writes = line_needed[int(match_line.group(1))]
            group = "line buffer"
        elif match_column:
            reads, writes = column_needed
            group = "column sums"
        else:
            raise InputError(f"macro {name} has no place in the schedule")
        for port in ["A_MEN", "A_WEN", "A_REN"]:
            if f"{name}.{port}" not in pins:
                raise InputError(f"{args.data}: no activity of {name}.{port}")
        duty = pins[f"{name}.A_MEN"][1]
        count = counts[name]
        if count["cycles"] != cycles:
            raise InputError(f"{args.counts}: {name} counted {count['cycles']} cycles, the activity run had {cycles}")
        enabled = duty * cycles
        if abs(enabled - count["enabled"]) > max(2.0, 0.005 * count["enabled"]):
            raise InputError(f"{name}: enabled in {enabled:.0f} cycles by its A_MEN duty but in {count['enabled']} "
                             "in the count run, so the two runs differ")
        sram_rows.append([name, duty, enabled / pixels, count["read"] / pixels, count["write"] / pixels,
                          reads / pixels, writes / pixels, count["read"] - reads, count["idle"]])
        for key, value in [("enabled", enabled), ("read", count["read"]), ("write", count["write"]),
                           ("needed_read", reads), ("needed_write", writes), ("unneeded", count["read"] - reads),
                           ("idle", count["idle"]), ("both", count["both"]), ("unknown", count["unknown"])]:
            totals[group, key] += value
            totals["all", key] += value
    for group in ["line buffer", "column sums"]:
        sram_rows.append([f"all of the {group}", None] + [totals[group, key] / pixels for key in
                         ["enabled", "read", "write", "needed_read", "needed_write"]]
                         + [int(totals[group, "unneeded"]), int(totals[group, "idle"])])
    table("sram", "SRAM macros: accesses a pixel on the workload against the schedule",
          ["macro", "A_MEN duty", "enabled/px", "reads/px", "writes/px", "needed reads/px", "needed writes/px",
           "reads not needed", "enabled, no access"], sram_rows,
          [None, ".5f", ".3f", ".3f", ".3f", ".3f", ".3f", "d", "d"],
          [f"'enabled/px' is each macro's A_MEN duty in the activity times {cycles} cycles over {pixels} pixels.",
           "Reads and writes come from the count run: the same bench run, four-state, on the layout's netlist,",
           "with a module bound to each macro model that samples A_MEN, A_REN and A_WEN at every rising edge of",
           "A_CLK. Marginal duties cannot give them, because A_WEN also rises at macros that are not enabled.",
           "Each macro's enabled cycles by duty and by count agree within half a percent, or the report stops.",
           f"'Enabled, no access' counts edges with A_MEN high and A_REN and A_WEN low; "
           f"{int(totals['all', 'both'])} edges had both high",
           f"and {int(totals['all', 'unknown'])} an unknown enable (before reset), over all macros.",
           "'Needed' follows the specification (sections Column step, Line buffer and Column sums) on this",
           "workload's strips. A step needs at most four line-buffer reads and one write, spread over the nine",
           "slots, and one read, one write and one re-read in every column-sum macro. Reads that give zero are",
           "not needed: rows before the strip, columns below zero, and the column-sum read in a strip's first",
           "row. 'Reads not needed' are reads that the macro makes all the same, whose data is then zeroed."])

    # Difference check
    status = 0
    verdict = (f"Total {total * MW:.3f} mW against sign-off's {signoff['power_mw']:.3f} mW: "
               f"{format_cell(difference, '+.3f')} mW ({format_cell(difference_pct, '+.3f')}%), "
               f"limit {args.limit_pct:g}%")
    if abs(difference_pct) > args.limit_pct:
        verdict = "FAIL " + verdict
        status = 1
    else:
        verdict = "PASS " + verdict
    text.append(verdict)

    with open(os.path.join(args.out, "power_breakdown.rpt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    for key, (headers, rows) in tables.items():
        with open(os.path.join(args.out, f"power_{key}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(headers)
            for row in rows:
                writer.writerow([value.strip() if isinstance(value, str) else ("" if value is None else value)
                                 for value in row])
    print(f"power breakdown: {os.path.join(args.out, 'power_breakdown.rpt')}")
    print(verdict)
    return status


def format_cell(value, spec):
    if value is None:
        return ""
    if isinstance(value, str) or spec is None:
        return str(value)
    text = format(value, spec)
    if isinstance(value, float) and re.fullmatch(r"[-+]?0\.?0*", text):
        text = format(0.0, spec)
    return text


if __name__ == "__main__":
    sys.exit(main())
