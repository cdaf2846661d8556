#!/usr/bin/env python3
"""Writes the simulation models of the cells that a netlist uses, each Vt a renamed copy of the kit's RVT cell."""
import argparse
import re
import sys
from pathlib import Path

from trace_scan import kit_name, read_kit, read_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, type=Path, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="a model of a macro, read by the simulator")
    parser.add_argument("--cells", required=True, help="models of the netlist's cells, written")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        print(f"FAIL: {args.netlist} does not exist")
        return 1
    modules, primitives = read_kit(args.kit)
    instances, _, _, unread = read_netlist(args.netlist)
    if unread:
        print(f"FAIL: {len(unread)} statements of the netlist not understood, the first: {' '.join(unread[0].split())[:160]}")
        return 1
    if not instances:
        print(f"FAIL: {args.netlist} holds no instance")
        return 1

    own_models = set()
    for path in args.model:
        own_models.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    masters = sorted({cell for cell, _ in instances.values()})
    missing = [cell for cell in masters if kit_name(cell) not in modules and cell not in own_models]
    if missing:
        print(f"FAIL: no simulation model for {', '.join(missing)}")
        return 1

    with open(args.cells, "w") as out:
        for text in primitives.values():
            out.write(text + "\n\n")
        for cell in masters:
            if cell not in own_models:
                out.write(re.sub(r"^module\s+\w+", f"module {cell}", modules[kit_name(cell)][0], count=1) + "\n\n")
    print(f"{len(instances)} instances of {len(masters)} cells, models in {args.cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
