#!/usr/bin/env python3
"""Writes the simulation models of the cells that a netlist uses, each Vt a renamed copy of the kit's RVT cell."""
import sys
from pathlib import Path

from trace_scan import cell_arguments, read_kit, read_netlist, write_cells


def main():
    args = cell_arguments().parse_args()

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

    masters, _, missing = write_cells(args.cells, instances, modules, primitives, args.model)
    if missing:
        print(f"FAIL: no simulation model for {', '.join(missing)}")
        return 1
    print(f"{len(instances)} instances of {len(masters)} cells, models in {args.cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
