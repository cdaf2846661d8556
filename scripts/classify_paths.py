#!/usr/bin/env python3
"""Sorts the worst setup path of each endpoint into the pipeline stage that it closes."""
import argparse
import json
import re
import sys

MACRO = "fakeregfile_128x64"

# first match wins
CLASSES = [
    ("ports", lambda start, end, macro_start, macro_end: "/" not in start or "/" not in end),
    ("register readback", lambda start, end, macro_start, macro_end:
        re.match(r"u_regs\.|g_row\[\d\]\.u_hash\.word_q", start) and end.startswith("u_egress.")),
    ("S4 macro address", lambda start, end, macro_start, macro_end: macro_end and re.search(r"/r(addr|en)_in", end)),
    ("S7 macro write", lambda start, end, macro_start, macro_end: macro_end),
    ("S5 read data and bank select", lambda start, end, macro_start, macro_end:
        macro_start or re.search(r"u_row\.(read_q|match_q|s5_)", end)),
    ("S6 loop", lambda start, end, macro_start, macro_end: re.search(r"u_row\.(result_q|history\d_q|s6_)", end)),
    ("S7 window sum", lambda start, end, macro_start, macro_end: re.search(r"u_row\.(sum_q|s7_)", end)),
    ("S2/S3 hash", lambda start, end, macro_start, macro_end: re.search(r"u_hash\.s\d_|u_row\.s4_", end)),
    ("S8/S9 minimum and egress", lambda start, end, macro_start, macro_end: re.match(r"u_(min|egress)\.", end)),
    ("S0/S1 ingress and control", lambda start, end, macro_start, macro_end: True),
]


def picoseconds(seconds):
    return seconds * 1e12


def split(check):
    """Clock skew, macro clock-to-output, cell delay and wire of one path, in ps."""
    launch = picoseconds(check["source_clock_path"][-1]["arrival"]) if check.get("source_clock_path") else 0.0
    capture = picoseconds(check["target_clock_path"][-1]["arrival"]) if check.get("target_clock_path") else 0.0
    skew = launch - capture - picoseconds(check.get("crpr", 0.0))
    path = check["source_path"]
    first = path[0]
    macro_delay = 0.0
    cell = 0.0
    wire = 0.0
    # the first pin's arrival holds the launch latency and the launch cell's clock-to-output
    start_delay = picoseconds(first["arrival"]) - launch
    if first["cell"] == MACRO:
        macro_delay = start_delay
    elif "/" in first["pin"]:
        cell += start_delay
    for before, after in zip(path, path[1:]):
        delay = picoseconds(after["arrival"] - before["arrival"])
        if after.get("net") is not None and after["instance"] != before["instance"]:
            wire += delay
        else:
            cell += delay
    return skew, macro_delay, cell, wire


def threshold_voltages(check):
    """Cells of the path by threshold voltage, as LVT/RVT/SLVT."""
    counts = {"L": 0, "R": 0, "SL": 0}
    for pin in check["source_path"]:
        match = re.search(r"_75t_(SL|L|R)$", pin["cell"])
        if match and pin.get("net") is not None and pin["pin"].endswith(("/Y", "/QN", "/CON", "/SN", "/Q")):
            counts[match.group(1)] += 1
    return f"{counts['L']}/{counts['R']}/{counts['SL']}"


def list_row(cells):
    return "\n".join((("   * -" if index == 0 else "     -") + (" " + text if text else "")) for index, text in enumerate(cells))


def classify(check):
    start = check["startpoint"]
    end = check["endpoint"]
    macro_start = check["source_path"][0]["cell"] == MACRO
    macro_end = check["source_path"][-1]["cell"] == MACRO
    for name, test in CLASSES:
        if test(start, end, macro_start, macro_end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks -format json of the worst path to each endpoint")
    parser.add_argument("--near", type=float, default=25.0, help="also count endpoints within this slack, ps")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    with open(arguments.report) as handle:
        checks = [check for check in json.load(handle)["checks"] if check.get("type") == "check"]
    if not checks:
        print(f"FAIL: {arguments.report} holds no path")
        return 1
    rows = {name: {"fail": 0, "near": 0, "worst": None} for name, _ in CLASSES}
    for check in checks:
        if check["path_type"] != "max":
            continue
        slack = picoseconds(check["slack"])
        row = rows[classify(check)]
        if slack < 0.0:
            row["fail"] += 1
        if slack < arguments.near:
            row["near"] += 1
        if row["worst"] is None or slack < picoseconds(row["worst"]["slack"]):
            row["worst"] = check
    print(".. list-table::" + (f" {arguments.title}" if arguments.title else ""))
    print("   :header-rows: 1\n")
    header = ["Class", "Failing", f"Within {arguments.near:g} ps", "Worst slack", "Clock skew", "Macro clock to output",
              "Cell delay", "Wire", "Cells LVT/RVT/SLVT", "Worst path"]
    print(list_row(header))
    for name, _ in CLASSES:
        row = rows[name]
        if row["worst"] is None:
            continue
        worst = row["worst"]
        skew, macro_delay, cell, wire = split(worst)
        path = f"``{worst['startpoint']}`` to ``{worst['endpoint']}``"
        cells = [name, str(row["fail"]), str(row["near"]), f"{picoseconds(worst['slack']):+.1f}", f"{skew:.1f}",
                 f"{macro_delay:.1f}" if macro_delay else "", f"{cell:.1f}", f"{wire:.1f}", threshold_voltages(worst), path]
        print(list_row(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
