#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Failure(Exception):
    pass


def read_components(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    cells = {}
    inside = False
    ended = False
    for number, line in enumerate(lines, 1):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            ended = True
            break
        if not inside or not line.lstrip().startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            raise Failure(f"{path} line {number}: a component without a placement")
        name, master, _, x, y, orient = match.groups()
        if master.startswith(PHYSICAL):
            continue
        cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not ended:
        raise Failure(f"{path} has no complete COMPONENTS section")
    if not cells:
        raise Failure(f"{path} holds no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description="cells added, removed, resized and moved between two routed DEFs")
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("--max", type=int, help="most cells added, resized or moved")
    parser.add_argument("--list", help="file for the names of the added, resized and moved cells")
    args = parser.parse_args()
    try:
        start = read_components(args.start)
        end = read_components(args.end)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1

    added = sorted(name for name in end if name not in start)
    removed = sorted(name for name in start if name not in end)
    resized = sorted(name for name in end if name in start and end[name][0] != start[name][0])
    moved = sorted(name for name in end if name in start and end[name][0] == start[name][0]
                   and end[name][1:] != start[name][1:])
    changed = len(added) + len(resized) + len(moved)
    print(f"{args.start} -> {args.end}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{label}: {len(names)}")
        for name in names:
            before = start.get(name, ("",))[0]
            after = end.get(name, ("",))[0]
            print(f"  {name} {before}{' -> ' if before and after and before != after else ''}"
                  f"{after if after != before else ''}")
    print(f"cells added, resized or moved: {changed}")
    if args.list:
        with open(args.list, "w") as listing:
            listing.writelines(f"{name}\n" for name in added + resized + moved)
    if args.max is not None and changed > args.max:
        print(f"FAIL: {changed} cells added, resized or moved, more than {args.max}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
