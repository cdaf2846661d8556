#!/usr/bin/env python3
"""Traces the scan chains of a netlist from scan_in[i] to scan_out[i] and checks their flops, clocks and enable,
and that every other flop is let off by a listed exception."""
import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Q", "QN", "Y", "GCLK", "H", "L", "CON", "SN"}
PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
PROJECT_EXCEPTIONS = Path(__file__).resolve().parent.parent / "flow" / "scan_exceptions.txt"
EXCEPTION_KINDS = ("non-scan", "off-chain", "spare")


class Unreadable(Exception):
    pass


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


# liberty

def boolean(text):
    """A Liberty function as a Python function of a dict of pin values, and its pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|()]|\S", text)
    words = []
    for token in tokens:
        if token in ("*", "&"):
            words.append("and")
        elif token in ("+", "|"):
            words.append("or")
        elif token == "!":
            words.append("not")
        elif token in ("(", ")", "0", "1"):
            words.append(token)
        elif re.match(r"[A-Za-z_]\w*$", token):
            words.append(f"v[{token!r}]")
        else:
            raise Unreadable(f"function '{text}' has '{token}'")
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]\w*$", token)})
    try:
        function = eval(f"lambda v: bool({' '.join(words)})")
        function(dict.fromkeys(names, False))
    except SyntaxError:
        raise Unreadable(f"function '{text}' cannot be read")
    return function, names


def is_scan_function(text):
    """True when the next state follows SI alone with SE high and D alone with SE low, either maybe inverted."""
    function, names = boolean(text)
    if not {"SE", "SI", "D"} <= set(names):
        return False
    others = [name for name in names if name not in ("SE", "SI", "D")]
    for values in itertools.product((False, True), repeat=len(others)):
        rest = dict(zip(others, values))
        shift = [function({**rest, "SE": True, "SI": si, "D": d}) for si in (False, True) for d in (False, True)]
        capture = [function({**rest, "SE": False, "SI": si, "D": d}) for si in (False, True) for d in (False, True)]
        if shift[0] != shift[1] or shift[2] != shift[3] or shift[0] == shift[2]:
            return False
        if capture[0] != capture[2] or capture[1] != capture[3] or capture[0] == capture[1]:
            return False
    return True


def read_liberty(paths, wanted):
    """The kind of each wanted cell: scan flop, flop, latch, clock gate, other sequential cell, or none."""
    kinds = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"cannot read the Liberty file {path}: {error.strerror or error}")
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if name not in wanted or name in kinds:
                continue
            body = text[start:end]
            state = re.search(r"\b(ff|latch)\s*\([^)]*\)\s*\{([^}]*)\}", body)
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                kinds[name] = "clock gate"
            elif state and state.group(1) == "latch":
                kinds[name] = "latch"
            elif state:
                next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", state.group(2))
                if not next_state:
                    raise Unreadable(f"{name} in {path}: flop without a next state")
                kinds[name] = "scan flop" if is_scan_function(next_state.group(1)) else "flop"
            elif re.search(r"\bstatetable\s*\(", body):
                kinds[name] = "sequential cell"
            else:
                kinds[name] = None
    return kinds


# exceptions

def read_exceptions(paths):
    """Lines of pattern, kind and reason; '*' in a pattern stands for any run of characters."""
    exceptions = []
    for path in paths:
        shown = Path(path).resolve()
        if shown.is_relative_to(Path.cwd()):
            shown = shown.relative_to(Path.cwd())
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read the exceptions {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or fields[1] not in EXCEPTION_KINDS:
                raise Unreadable(f"{path} line {number} is not a pattern, a kind ({' or '.join(EXCEPTION_KINDS)}) "
                                 f"and a reason: {line}")
            pattern = re.compile(".*".join(re.escape(part) for part in fields[0].split("*")) + r"\Z")
            exceptions.append({"where": f"{shown} line {number}", "pattern": pattern, "text": fields[0],
                               "kind": fields[1], "matches": 0})
    return exceptions


def excepted(exceptions, kind, name):
    for exception in exceptions:
        if exception["kind"] == kind and exception["pattern"].match(name):
            exception["matches"] += 1
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, metavar="FILE",
                        help="a Liberty file, given once for each file that together hold every cell of the netlist")
    parser.add_argument("--chain", action="append", required=True, metavar="INDEX:CLOCK",
                        help="chain INDEX runs on clock port CLOCK")
    parser.add_argument("--exceptions", action="append", default=[], metavar="FILE",
                        help="further exceptions, read after those of flow/scan_exceptions.txt")
    parser.add_argument("--max-fanout", type=int, default=64, help="largest fanout of a scan_en tree net")
    parser.add_argument("--max-spread", type=int, default=None,
                        help="most flops by which two chains on one clock may differ")
    parser.add_argument("--not-after", action="append", default=[], metavar="PREFIX",
                        help="flops that no chain may enter")
    args = parser.parse_args()

    instances, assigns = read_netlist(args.netlist)
    cells = {cell for cell, _ in instances.values()}
    try:
        exceptions = read_exceptions([PROJECT_EXCEPTIONS] + args.exceptions)
        kinds = read_liberty(args.liberty, cells)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1
    # a cell without Liberty is taken as physical only (taps, fill) where no instance of it connects anything
    connected = {cell for cell, pins in instances.values() if pins}
    unknown = sorted((cells - kinds.keys()) & connected)
    for cell in cells - kinds.keys() - connected:
        kinds[cell] = None
    if unknown:
        print(f"FAIL: no Liberty cell for {', '.join(unknown)}")
        return 1

    def is_scan(name):
        return kinds[instances[name][0]] == "scan flop"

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
            elif kinds[cell] == "clock gate" and pin == "GCLK":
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
        while flop is not None and is_scan(flop):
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

    # every flop is a scan flop on a chain or is let off by an exception
    off_chain = 0
    without_scan = 0
    for name, (cell, pins) in sorted(instances.items()):
        kind = kinds[cell]
        if kind in ("flop", "latch", "sequential cell"):
            if excepted(exceptions, "non-scan", name):
                without_scan += 1
            else:
                failures.append(f"{name} ({cell}) is a {kind} without scan and matches no exception")
            continue
        if kind != "scan flop":
            continue
        if name not in on_chain:
            if excepted(exceptions, "off-chain", name):
                off_chain += 1
                continue
            # a spare may stay off the chains only while its D is tied
            if excepted(exceptions, "spare", name):
                root, gate, _ = source(net_of(name, "D"))
                if (gate and instances[gate][0].startswith("TIE")) or root in ("1'b0", "1'b1", ""):
                    off_chain += 1
                    continue
                failures.append(f"{name} ({cell}) is a spare in use, its D from {gate or root}, on no chain")
                continue
            failures.append(f"{name} ({cell}) is on no chain and matches no exception")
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
    print(f"{len(on_chain)} flops on chains, {off_chain} scan flops off the chains and {without_scan} flops "
          f"without scan by exception, scan_en tree of {tree_cells} buffers with a fanout of at most {widest}")
    for exception in exceptions:
        print(f"exception {exception['text']} ({exception['kind']}, {exception['where']}) "
              f"matches {exception['matches']}")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} findings")
        return 1
    print("PASS: scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
