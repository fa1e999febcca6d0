#!/usr/bin/env python3
"""Side-by-side figures of finished sign-off runs, as an RST table.

Each column is one revision of one release, given by its sign-off report
(report.json of a whole sign-off run), the project's clock report of the same
layout, its final DEF and, where one was made, the power breakdown of that
run (make power-breakdown). Every figure is read from those files; a missing
file, key or report line stops the script with an error, and nothing is
filled in by hand.

  release_figures.py --column LABEL --report R --clock C --def D [--breakdown B] ...

Where a column has no breakdown, its power-by-group rows read 'not made'.
"""

import argparse
import json
import re
import shlex
import sys


class FigureError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise FigureError(f"{path}: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise FigureError(f"{path}: no '{key}' in the sign-off report")
    return report


def figure(report, path, key):
    figures = report["figures"]
    if key not in figures or figures[key] is None:
        raise FigureError(f"{path}: no figure '{key}'")
    return figures[key]


CLOCK_LINES = {
    "insertion": re.compile(r"^clk_core insertion delay, slow\s+([0-9.]+) ns\s"),
    "lead_slow": re.compile(r"^macro lead over \d+ macros, slow\s+([0-9.]+) to ([0-9.]+) ns\s"),
    "lead_fast": re.compile(r"^macro lead over \d+ macros, fast\s+([0-9.]+) to ([0-9.]+) ns\s"),
}


def read_clock(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FigureError(f"{path}: {error}")
    found = {}
    for line in lines:
        for name, pattern in CLOCK_LINES.items():
            match = pattern.match(line)
            if match:
                if name in found:
                    raise FigureError(f"{path}: two lines for {name}")
                found[name] = match.groups()
    missing = [name for name in CLOCK_LINES if name not in found]
    if missing:
        raise FigureError(f"{path}: no line for {', '.join(missing)}")
    if not any(line.strip() == "clock report: all figures pass" for line in lines):
        raise FigureError(f"{path}: the clock report does not say that all figures pass")
    return found


def count_hold_cells(path):
    """Cells of the COMPONENTS section whose names start with 'hold'."""
    count = 0
    declared = None
    listed = 0
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if not inside:
                    match = re.match(r"^COMPONENTS (\d+) ;", line)
                    if match:
                        declared = int(match.group(1))
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    listed += 1
                    if stripped[2:].startswith("hold"):
                        count += 1
    except OSError as error:
        raise FigureError(f"{path}: {error}")
    if declared is None:
        raise FigureError(f"{path}: no COMPONENTS section")
    if listed != declared:
        raise FigureError(f"{path}: COMPONENTS declares {declared} cells and lists {listed}")
    return count, declared


BREAKDOWN_GROUPS = [
    ("clock network", "clock network"),
    ("  clock buffers and inverters", "clock buffers and inverters, internal"),
    ("  clock gates", "clock gates (sg13g2_slgcp_1), internal"),
    ("  clock wires", "clock wires, switching of the clock nets"),
    ("  register clock pins", "register clock pins, internal with the clock alone"),
    ("register internal, otherwise", "register internal power otherwise"),
    ("register outputs, switching", "register outputs, switching"),
    ("combinational logic", "combinational logic, internal and switching"),
    ("  hold and repair cells", "hold and repair cells"),
    ("SRAM macros", "SRAM macros, internal and switching"),
    ("spare cells", "spare cells (spare_*), internal and switching"),
    ("leakage", "leakage, all cells"),
    ("total", "total"),
]


def read_breakdown(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FigureError(f"{path}: {error}")
    try:
        start = lines.index("Power by group")
    except ValueError:
        raise FigureError(f"{path}: no 'Power by group' section")
    rows = {}
    for line in lines[start + 4:]:
        if not line.strip():
            break
        match = re.match(r"^(\s*)(.+?)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)$", line)
        if not match:
            raise FigureError(f"{path}: unparsed line in 'Power by group': {line!r}")
        rows[match.group(2)] = float(match.group(4))
    groups = {}
    for label, name in BREAKDOWN_GROUPS:
        if name not in rows:
            raise FigureError(f"{path}: no group '{name}'")
        groups[label] = rows[name]
    return groups


def column_figures(args, index):
    report_path = args.report[index]
    report = read_report(report_path)
    clock = read_clock(args.clock[index])
    hold, components = count_hold_cells(args.def_[index])
    breakdown = None
    if args.breakdown and args.breakdown[index] != "-":
        breakdown = read_breakdown(args.breakdown[index])

    def get(key):
        return figure(report, report_path, key)

    checks = report["checks"]
    if not isinstance(checks, dict) or not checks:
        raise FigureError(f"{report_path}: its checks are not a table of named checks")
    statuses = [check.get("status") if isinstance(check, dict) else None for check in checks.values()]
    if None in statuses:
        raise FigureError(f"{report_path}: a check without a status")
    passed = statuses.count("pass")
    rows = {}
    rows["sign-off verdict"] = f"{report['verdict']}, {passed} checks passed"
    rows["power, typical, workload (mW)"] = f"{get('power_mw'):.2f}"
    for label, _ in BREAKDOWN_GROUPS:
        key = f"power by group: {label}"
        rows[key] = f"{breakdown[label]:.3f}" if breakdown else "not made"
    rows["setup slack, slow, func (ns)"] = f"{get('setup_slack_func_slow_1p08V_125C_ns'):+.3f}"
    rows["hold slack, slow, func (ns)"] = f"{get('hold_slack_func_slow_1p08V_125C_ns'):+.3f}"
    rows["hold slack, fast, func (ns)"] = f"{get('hold_slack_func_fast_1p32V_m40C_ns'):+.3f}"
    rows["worst setup / hold, every mode (ns)"] = f"{get('setup_slack_ns'):+.3f} / {get('hold_slack_ns'):+.3f}"
    rows["cells from synthesis"] = f"{get('synth_cells'):,}"
    rows["registers"] = f"{get('registers'):,}"
    rows["placed cells (no fill)"] = f"{get('placed_cells'):,}"
    rows["cells in the DEF (fill included)"] = f"{components:,}"
    rows["hold cells (hold*)"] = f"{hold:,}"
    rows["cell area (mm2)"] = f"{get('cell_area_um2') / 1e6:.4f}"
    rows["utilization (%)"] = f"{get('utilisation_pct'):.2f}"
    rows["wire length (m)"] = f"{get('wire_length_um') / 1e6:.3f}"
    rows["vias"] = f"{get('vias'):,}"
    rows["clk_core insertion, slow (ns)"] = clock["insertion"][0]
    rows["macro lead, slow (ns)"] = f"{clock['lead_slow'][0]} to {clock['lead_slow'][1]}"
    rows["macro lead, fast (ns)"] = f"{clock['lead_fast'][0]} to {clock['lead_fast'][1]}"
    rows["static IR drop, worst rail (%)"] = f"{get('ir_drop_pct'):.3f}"
    rows["lines / branches covered (%)"] = f"{get('lines_percent'):.1f} / {get('branches_percent'):.1f}"
    rows["mutants caught, all / control (%)"] = (
        f"{get('mutants_percent'):.0f} / {get('control_mutants_percent'):.0f}")
    rows["cycles a pixel (bench)"] = f"{get('bench_cycles_per_pixel'):.3f}"
    return rows


def rst_table(labels, columns):
    names = list(columns[0].keys())
    widths = [max(len("figure"), *(len(name) for name in names))]
    for label, column in zip(labels, columns):
        widths.append(max(len(label), *(len(column[name]) for name in names)))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(["figure"] + labels, widths)), rule]
    for name in names:
        cells = [name] + [column[name] for column in columns]
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--column", action="append", required=True, help="label of the column")
    parser.add_argument("--report", action="append", required=True, help="sign-off report.json")
    parser.add_argument("--clock", action="append", required=True, help="clock report (clock.rpt)")
    parser.add_argument("--def", dest="def_", action="append", required=True, help="final DEF")
    parser.add_argument("--breakdown", action="append", help="power breakdown report, or - for none")
    args = parser.parse_args()
    count = len(args.column)
    for name in ("report", "clock", "def_"):
        if len(getattr(args, name)) != count:
            parser.error(f"each column needs one --{name.rstrip('_')}")
    if args.breakdown is not None and len(args.breakdown) != count:
        parser.error("give --breakdown for every column (- for none) or for none")
    try:
        columns = [column_figures(args, index) for index in range(count)]
    except FigureError as error:
        print(f"release_figures: {error}", file=sys.stderr)
        return 1
    print(".. Written by scripts/release_figures.py from the files named in its command; do not edit.")
    print(".. Command: " + shlex.join(["scripts/release_figures.py"] + sys.argv[1:]))
    print()
    print(rst_table(args.column, columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
