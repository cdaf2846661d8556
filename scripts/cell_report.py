#!/usr/bin/env python3
"""Cell count, area and threshold-voltage share of a flat ASAP7 netlist."""
import argparse
import gzip
import json
import re
import sys
from collections import Counter

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
PLAIN_FLOP = re.compile(r"^DFFHQN(x\d)_ASAP7_75t_(L|R|SL)$")
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)", text):
            areas.setdefault(match.group(1), float(match.group(2)))
    return areas


def read_instances(netlist):
    counts = Counter()
    in_module = False
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                if in_module:
                    sys.exit(f"{netlist}: more than one module, the netlist is not flat")
                in_module = True
                continue
            match = statement.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--max-slvt-pct", type=float, help="fail when the SLVT share of cells is above this")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    counts = read_instances(args.netlist)
    unknown = sorted(name for name in counts if name not in areas and not PHYSICAL_ONLY.match(name))
    if unknown:
        sys.exit(f"no Liberty area for {', '.join(unknown)}")

    cells = Counter()
    area = Counter()
    for master, count in counts.items():
        if PHYSICAL_ONLY.match(master):
            kind = "physical"
        elif master.startswith("fakeregfile"):
            kind = "macro"
        else:
            kind = "cell"
            suffix = master.rsplit("_", 1)[-1]
            cells[VT_SUFFIX.get(suffix, "other")] += count
            if FLOP.match(master):
                cells["flops"] += count
            scan = PLAIN_FLOP.match(master)
            if scan:
                area["scan_added"] += count * (areas[f"SDFH{scan.group(1)}_ASAP7_75t_{scan.group(2)}"] - areas[master])
        cells[kind] += count
        area[kind] += count * areas.get(master, 0.0)

    figures = {
        "placed_cells": cells["cell"],
        "flops": cells["flops"],
        "macros": cells["macro"],
        "cell_area_um2": round(area["cell"], 1),
        "cell_area_with_scan_um2": round(area["cell"] + area["scan_added"], 1),
        "macro_liberty_area_um2": round(area["macro"], 1),
        "lvt_cells": cells["LVT"],
        "rvt_cells": cells["RVT"],
        "slvt_cells": cells["SLVT"],
        "slvt_pct": round(100.0 * cells["SLVT"] / max(cells["cell"], 1), 2),
    }
    for key, value in figures.items():
        print(f"{key:26s} {value}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=2)
    if args.max_slvt_pct is not None:
        if figures["placed_cells"] == 0:
            sys.exit("FAIL: no standard cells in the netlist")
        if figures["slvt_pct"] > args.max_slvt_pct:
            sys.exit(f"FAIL: SLVT share {figures['slvt_pct']}% is over {args.max_slvt_pct}%")
        print(f"SLVT CHECK PASS: {figures['slvt_pct']}% within {args.max_slvt_pct}%")


if __name__ == "__main__":
    main()
