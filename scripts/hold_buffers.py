#!/usr/bin/env python3
"""Counts the hold buffers of a flat netlist by the pin that each chain of them ends on: a scan flop's SI
(shift paths), a macro pin (macro inputs), an output port, or any other pin (functional paths)."""
import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Q", "QN", "Y", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold buffers")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    args = parser.parse_args()

    text = re.sub(r"//[^\n]*", "", open(args.netlist).read())
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()\s]*?)\s*\)", match.group(3)):
            pins[pin] = [net.lstrip("\\") for net in re.split(r"[\s,{}]+", nets) if net]
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)

    outputs = set()
    for declaration in re.findall(r"^\s*output\s+([^;]*);", text, re.M):
        for port in re.findall(r"(\[\d+:\d+\])?\s*(\w+)", declaration):
            outputs.add(port[1])

    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))

    holds = [name for name in instances if name.startswith(args.prefix)]
    if not holds:
        print(f"FAIL: no instance named {args.prefix}* in {args.netlist}")
        return 1

    # each hold buffer is counted once, by the loads at the end of its chain
    kinds = Counter()
    unread = 0
    for name in holds:
        front = [name]
        ends = set()
        seen = set()
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            cell, pins = instances[current]
            for net in pins.get("Y", []):
                if net.split("[")[0] in outputs:
                    ends.add("output")
            for load, pin in [load for net in pins.get("Y", []) for load in loads.get(net, [])]:
                if load.startswith(args.prefix):
                    front.append(load)
                elif instances[load][0].startswith("SDFH") and pin == "SI":
                    ends.add("shift")
                elif instances[load][0] == args.macro:
                    ends.add("macro")
                else:
                    ends.add("functional")
        if not ends:
            unread += 1
        for kind in ("shift", "macro", "output", "functional"):
            if kind in ends:
                kinds[kind] += 1
                break
    print(f"hold buffers {len(holds)}: shift paths {kinds['shift']}, macro inputs {kinds['macro']}, "
          f"output ports {kinds['output']}, other functional paths {kinds['functional']}, driving nothing {unread}")
    if unread:
        print(f"FAIL: {unread} hold buffers drive no pin that this script knows")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
