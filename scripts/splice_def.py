#!/usr/bin/env python3
"""Put the routes of the changed nets, laid in a session of their own, into the patched DEF."""
import argparse
import re
import sys


def net_entries(text, path):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit(f"FAIL: {path} has no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for chunk in re.split(r"\n(?=\s*- )", body):
        match = re.match(r"\s*- (\S+)", chunk)
        if not match:
            if chunk.strip():
                sys.exit(f"FAIL: {path}: unparsed text in NETS: {chunk.strip()[:80]}")
            continue
        name = match.group(1).replace("\\", "")
        if not chunk.rstrip().endswith(";"):
            sys.exit(f"FAIL: {path}: net {name} does not end with ';'")
        entries[name] = chunk
        order.append(name)
    return start.end(), end.start(), entries, order


def layers(entry):
    found = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    for via in re.findall(r"\)\s+VIA(\d)(\d)\b", entry):
        found.add(f"V{via[0]}")
    return found


def layer_key(name):
    return (int(name[1:]), name[0] == "V")


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="patched DEF, changed nets without wires")
    parser.add_argument("--routes", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--base", help="routed base DEF, to list the layers whose wires change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed-only", metavar="DEF", help="also write a copy in which only the changed nets have "
                        "wires, for a picture of the change")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    if not changed:
        sys.exit("FAIL: no changed nets listed")
    patched = open(args.patched).read()
    routes = open(args.routes).read()
    begin, end, patched_nets, order = net_entries(patched, args.patched)
    _, _, routed_nets, _ = net_entries(routes, args.routes)

    failures = []
    for name in changed:
        if name not in patched_nets:
            failures.append(f"{name} is not a net of the patched DEF")
        elif name not in routed_nets:
            failures.append(f"{name} is not a net of the routed DEF")
        elif connections(patched_nets[name]) != connections(routed_nets[name]):
            failures.append(f"{name} joins other pins in the two DEFs")
        elif "ROUTED" in patched_nets[name]:
            failures.append(f"{name} still has wires in the patched DEF")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)

    spliced = dict(patched_nets)
    routed = 0
    for name in changed:
        spliced[name] = routed_nets[name]
        routed += "ROUTED" in routed_nets[name]
    body = "\n" + "\n".join(spliced[name] for name in order)
    with open(args.out, "w") as out:
        out.write(patched[:begin] + body + patched[end:])
    print(f"spliced {len(changed)} changed nets, {routed} of them with wires, into {args.out}")

    if args.changed_only:
        bare = {}
        for name, entry in spliced.items():
            ending = entry[len(entry.rstrip()):]
            if name in changed or "+ ROUTED" not in entry:
                bare[name] = entry
            else:
                bare[name] = entry.split("+ ROUTED")[0].rstrip() + " ;" + ending
        body = "\n" + "\n".join(bare[name] for name in order)
        with open(args.changed_only, "w") as out:
            out.write(patched[:begin] + body + patched[end:])

    if args.base:
        _, _, base_nets, _ = net_entries(open(args.base).read(), args.base)
        touched = set()
        for name in changed:
            touched |= layers(routed_nets[name])
            if name in base_nets:
                touched |= layers(base_nets[name])
        print("layers whose wires or vias change: " + " ".join(sorted(touched, key=layer_key)))


if __name__ == "__main__":
    main()
