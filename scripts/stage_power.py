#!/usr/bin/env python3
"""Total of a layout stage's power table with the power a macro that sign-off adds, written as an estimate in the
form of sign-off's report, so that the class report adds the table up to it."""
import argparse
import json
import math
import sys
from pathlib import Path

from power_report import Failure, read_macro_power

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Total"]
PARTS = ["internal", "switching", "leakage", "total"]


def read_table(path):
    if not Path(path).is_file():
        raise Failure(f"{path} does not exist")
    text = Path(path).read_text()
    if not text.endswith("\n"):
        raise Failure(f"{path}: the last line is cut short (no line end)")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path} line 1: header is not {' '.join(COLUMNS)}")
    rows = []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path} line {index}: {len(fields)} columns, not {len(COLUMNS)}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {index}: a power that is not a number") from None
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path} line {index}: a power that is not finite")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_groups(path):
    """The layout tool's power by group in mW."""
    if not Path(path).is_file():
        raise Failure(f"{path} does not exist")
    try:
        groups = json.loads(Path(path).read_text())
        return {group: {part: float(groups[group][part]) * 1e3 for part in PARTS} for group in GROUPS}
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path} holds no power of the groups {', '.join(GROUPS)} ({error})") from None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instance power table of the stage")
    parser.add_argument("groups", help="the layout tool's power by group, as JSON")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the power a macro")
    parser.add_argument("--stage", required=True, help="the stage's folder, for the output")
    parser.add_argument("--report", required=True, help="figures in the form of sign-off's report, written")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    args = parser.parse_args()

    Path(args.report).unlink(missing_ok=True)
    try:
        rows = read_table(args.table)
        groups = read_groups(args.groups)
        macro_mw = read_macro_power(args.config)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    if not macro_mw:
        print(f"FAIL: {args.config} gives no power.macro_mw")
        return 1

    sums = {"logic": [0, 0.0, 0.0, 0.0, 0.0], "macros": [0, 0.0, 0.0, 0.0, 0.0]}
    macro_cells = {}
    for _, cell, *values in rows:
        group = sums["macros" if cell in macro_mw else "logic"]
        group[0] += 1
        for column, value in enumerate(values, start=1):
            group[column] += value * 1e3
        if cell in macro_mw:
            macro_cells[cell] = macro_cells.get(cell, 0) + 1
    added = sum(count * macro_mw[cell] for cell, count in macro_cells.items())
    table_mw = sums["logic"][4] + sums["macros"][4]
    total_mw = groups["Total"]["total"] + added

    print(f"power of {args.stage} on the bench workload at TT, an estimate: placement parasitics, the stage's netlist")
    print("and the simulator's activity, where sign-off's power_mw rests on extracted parasitics, the routed netlist")
    print("and the activity of its own simulation")
    print(f"{'':28s}{'cells':>8s}{'internal':>10s}{'switching':>10s}{'leakage':>10s}{'total mW':>10s}")
    for name, (count, internal, switching, leakage, total) in sums.items():
        label = "logic" if name == "logic" else "macros, Liberty power"
        print(f"{label:28s}{count:8,d}{internal:10.3f}{switching:10.3f}{leakage:10.3f}{total:10.3f}")
    for cell, count in sorted(macro_cells.items()):
        print(f"{'macros, added by sign-off':28s}{count:8,d}{'':30s}{count * macro_mw[cell]:10.3f}"
              f"  ({macro_mw[cell]:g} mW a {cell})")
    print(f"{'total':28s}{len(rows):8,d}{'':30s}{total_mw:10.3f}")

    # a table that is cut or holds another layout does not add up to the tool's own total
    if abs(table_mw - groups["Total"]["total"]) > args.tolerance_mw:
        print(f"FAIL: {args.table} adds up to {table_mw:.3f} mW, the layout tool's total is "
              f"{groups['Total']['total']:.3f} mW")
        return 1

    figures = {
        "power_mw": total_mw,
        "internal_power_mw": groups["Total"]["internal"],
        "switching_power_mw": groups["Total"]["switching"],
        "leakage_power_mw": groups["Total"]["leakage"],
        "clock_power_mw": groups["Clock"]["total"],
        "sequential_power_mw": groups["Sequential"]["total"],
        "combinational_power_mw": groups["Combinational"]["total"],
        "macro_power_mw": groups["Macro"]["total"] + added,
    }
    Path(args.report).write_text(json.dumps({
        "name": f"{args.stage} (estimate)", "estimate": True, "table": args.table, "cells": len(rows),
        "macro_added_mw": added, "figures": figures}, indent=2) + "\n")
    print(f"STAGE POWER {args.stage}: {total_mw:.2f} mW estimated, {added:.1f} mW of it added for the macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
