#!/usr/bin/env python3
"""Traces the scan chains of a netlist from scan_in[i] to scan_out[i] and checks their flops, clocks and enable."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "QN", "Y", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    assigns = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            assigns[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*?)\s*\)", match.group(3)))
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chain", action="append", required=True, metavar="INDEX:CLOCK",
                        help="chain INDEX runs on clock port CLOCK")
    parser.add_argument("--leave-out", action="append", default=[], metavar="PREFIX",
                        help="scan flops whose names start so must be on no chain")
    parser.add_argument("--max-fanout", type=int, default=64, help="largest fanout of a scan_en tree net")
    parser.add_argument("--max-spread", type=int, default=None,
                        help="most flops by which two chains on one clock may differ")
    parser.add_argument("--not-after", action="append", default=[], metavar="PREFIX",
                        help="flops that no chain may enter")
    args = parser.parse_args()

    instances, assigns = read_netlist(args.netlist)
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = net.lstrip("\\")
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def net_of(name, pin):
        return instances[name][1].get(pin, "").lstrip("\\")

    def source(net):
        """The net behind buffers, inverters and assignments, with the inversion count."""
        inversions = 0
        for _ in range(10000):
            net = assigns.get(net, net).lstrip("\\")
            if net not in driver:
                return net, None, inversions
            name, pin = driver[net]
            cell = instances[name][0]
            if PASS_CELL.match(cell):
                inversions += "INV" in cell
                net = net_of(name, "A")
            elif cell.startswith("ICG") and pin == "GCLK":
                net = net_of(name, "CLK")
            else:
                return net, name, inversions
        return net, None, inversions

    failures = []
    on_chain = {}
    lengths = {}
    for item in args.chain:
        index, clock = item.split(":")
        out_net = f"scan_out[{index}]"
        net, flop, _ = source(out_net)
        chain = []
        while flop is not None and SCAN_FLOP.match(instances[flop][0]):
            if flop in on_chain:
                failures.append(f"chain {index}: {flop} is on chain {on_chain[flop]} too")
                break
            on_chain[flop] = index
            chain.append(flop)
            net, flop, _ = source(net_of(flop, "SI"))
        if net != f"scan_in[{index}]":
            failures.append(f"chain {index}: traced back from scan_out[{index}] to {flop or net}, not scan_in[{index}]")
        for flop in chain:
            root, gate, _ = source(net_of(flop, "CLK"))
            if root != clock:
                failures.append(f"chain {index}: {flop} is clocked from {gate or root}, not {clock}")
            if any(flop.startswith(prefix) for prefix in args.not_after):
                failures.append(f"chain {index}: enters {flop}, the first stage of a synchronizer")
        print(f"chain {index} on {clock}: {len(chain)} flops")
        lengths.setdefault(clock, []).append(len(chain))

    if args.max_spread is not None:
        for clock, counts in lengths.items():
            if max(counts) - min(counts) > args.max_spread:
                failures.append(f"chains on {clock} hold {min(counts)} to {max(counts)} flops, "
                                f"more than {args.max_spread} apart")

    # every scan flop is on a chain or left out on purpose, and its enable comes from scan_en
    left_out = 0
    for name, (cell, pins) in instances.items():
        if not SCAN_FLOP.match(cell):
            continue
        leave = any(name.startswith(prefix) for prefix in args.leave_out)
        if leave:
            left_out += 1
            if name in on_chain:
                failures.append(f"{name} is on chain {on_chain[name]}, but is to be left out")
            continue
        if name not in on_chain:
            failures.append(f"{name} is on no chain")
        root, gate, inversions = source(net_of(name, "SE"))
        if root != "scan_en" or inversions % 2:
            failures.append(f"{name}: SE comes from {gate or root}, not scan_en through buffers")
    # the enable tree: buffers behind scan_en and the largest fanout of its nets
    tree_cells = 0
    widest = 0
    front = ["scan_en"]
    while front:
        net = front.pop()
        widest = max(widest, len(loads[net]))
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if PASS_CELL.match(cell) and pin == "A":
                tree_cells += 1
                front.append(net_of(name, "Y"))
    if widest > args.max_fanout:
        failures.append(f"a net of the scan_en tree drives {widest} pins, over {args.max_fanout}")
    print(f"{len(on_chain)} flops on chains, {left_out} scan flops left out, "
          f"scan_en tree of {tree_cells} buffers with a fanout of at most {widest}")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} findings")
        return 1
    print("PASS: scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
