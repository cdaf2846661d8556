#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan fault: chain 3 cut, two of its scan connections swapped,
or the test enable of one clock gate tied low."""
import argparse
import re
import sys

CHAIN = 3


def pin_net(statement, pin):
    match = re.search(rf"\.{pin}\(\s*(\\\S+|[^()\s]*)\s*\)", statement)
    return match.group(1) if match else None


def set_pin(statement, pin, net):
    return re.sub(rf"\.{pin}\(\s*(\\\S+|[^()\s]*)\s*\)", f".{pin}({net})", statement, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cut", "swap", "gate"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    statements = open(args.netlist).read().split(";")
    flops = {}
    buffers = {}
    for index, statement in enumerate(statements):
        if re.match(r"\s*SDFH", statement):
            flops[pin_net(statement, "QN")] = index
        elif re.match(r"\s*(BUF|HB)", statement):
            buffers[pin_net(statement, "Y")] = pin_net(statement, "A")
    # the port is either assigned from the chain's last net or driven by a port buffer
    net = next((re.search(r"=\s*(\S+)\s*$", s).group(1) for s in statements
                if re.match(rf"\s*assign\s+scan_out\[{CHAIN}\]\s*=", s)), f"scan_out[{CHAIN}]")

    # flops of the chain from scan_out back, through buffers
    chain = []
    while len(chain) <= 800:
        if net in buffers:
            net = buffers[net]
        elif net in flops:
            chain.append(flops[net])
            net = pin_net(statements[chain[-1]], "SI")
        else:
            print(f"chain {CHAIN} has only {len(chain)} flops before scan_out")
            return 1

    if args.kind == "cut":
        flop = chain[600]
        statements[flop] = set_pin(statements[flop], "SI", "1'b0")
        print(f"chain {CHAIN} cut at the 601st flop from scan_out: SI tied low")
    elif args.kind == "swap":
        first, second = chain[400], chain[800]
        first_net, second_net = pin_net(statements[first], "SI"), pin_net(statements[second], "SI")
        statements[first] = set_pin(statements[first], "SI", second_net)
        statements[second] = set_pin(statements[second], "SI", first_net)
        print(f"chain {CHAIN}: SI of the 401st and 801st flops from scan_out swapped")
    else:
        gate = next(index for index, statement in enumerate(statements) if re.match(r"\s*ICG", statement))
        statements[gate] = set_pin(statements[gate], "SE", "1'b0")
        print(f"test enable of {statements[gate].split()[1]} tied low")

    open(args.output, "w").write(";".join(statements))
    return 0


if __name__ == "__main__":
    sys.exit(main())
