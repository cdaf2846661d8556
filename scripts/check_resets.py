#!/usr/bin/env python3
"""Proves the reset structure of a flat gate-level netlist against its Liberty cells."""
import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


# liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise Unreadable(f"unbalanced function '{text}'")
            node = inner
        elif token == "!":
            return f"(not {primary()})"
        elif token in ("0", "1"):
            node = "True" if token == "1" else "False"
        elif token and re.match(r"[A-Za-z_]\w*$", token):
            node = f"bool(v[{token!r}])"
        else:
            raise Unreadable(f"function '{text}' has '{token}'")
        while peek() == "'":
            take()
            node = f"(not {node})"
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = f"({node} != {primary()})"
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = f"({node} and {exclusive()})"
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = f"({node} or {conjunction()})"
        return node

    expression = disjunction()
    if peek() is not None:
        raise Unreadable(f"function '{text}' has trailing '{peek()}'")
    names = sorted(set(re.findall(r"v\['(\w+)'\]", expression)))
    return eval(f"lambda v: {expression}"), names


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.buses = {}
        self.kind = "logic"
        self.data = []
        self.next_state = None
        self.asynchronous = set()
        self.gate_clock = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            if match.group(1) not in cells:
                cells[match.group(1)] = read_cell(match.group(1), body)
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise Unreadable("a Liberty group is not closed")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return text[start:position - 1]


def read_cell(name, body):
    cell = Cell(name)
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        group = group_body(body, match.end())
        own = re.sub(r"\{[^{}]*\}", "", group)
        while "{" in own:
            own = re.sub(r"\{[^{}]*\}", "", own)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", own)
        if not direction or direction.group(1) == "internal":
            continue
        pin = match.group(2)
        if match.group(1) == "bus":
            cell.buses[pin] = direction.group(1)
        if direction.group(1) == "input":
            cell.inputs.append(pin)
        elif direction.group(1) == "output":
            function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", own)
            cell.outputs[pin] = parse_function(function.group(1)) if function else None
        if re.search(r"\bclock\s*:\s*true", own):
            cell.clocks.add(pin)
    state = re.search(r"\b(ff|latch)\s*\([^)]*\)\s*\{([^}]*)\}", body)
    if state:
        cell.kind = "register"
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", state.group(2)))
        data = attributes.get("next_state") or attributes.get("data_in")
        control = attributes.get("clocked_on") or attributes.get("enable")
        if not data or not control:
            raise Unreadable(f"{name}: register without next state or clock")
        cell.next_state = parse_function(data)
        cell.data = cell.next_state[1]
        cell.clocks |= set(parse_function(control)[1])
        for key in ("clear", "preset"):
            if key in attributes:
                cell.asynchronous |= set(parse_function(attributes[key])[1])
    elif re.search(r"\bclock_gating_integrated_cell\s*:", body):
        cell.kind = "gate"
        cell.gate_clock = next(iter(cell.clocks), None)
        cell.data = [pin for pin in cell.inputs if pin not in cell.clocks]
        if cell.gate_clock is None:
            raise Unreadable(f"{name}: clock gate without a clock pin")
    elif cell.outputs and any(function is None for function in cell.outputs.values()):
        cell.kind = "macro"
        cell.data = [pin for pin in cell.inputs if pin not in cell.clocks]
    return cell


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    ports = {}
    vectors = {}
    instances = []
    aliases = []
    for statement in split_statements(text):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            continue
        if keyword in ("input", "output", "inout", "wire"):
            declaration = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            high, low = declaration.group(2), declaration.group(3)
            for name in re.split(r"\s*,\s*", declaration.group(4).strip()):
                name = name.strip().lstrip("\\")
                bits = [name] if high is None else [f"{name}[{i}]" for i in bit_range(int(high), int(low))]
                if high is not None:
                    vectors[name] = bits
                if keyword != "wire":
                    for bit in bits:
                        ports[bit] = keyword
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise Unreadable(f"statement '{statement[:80]}'")
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unreadable(f"statement '{statement[:80]}'")
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)))
        instances.append((match.group(1), match.group(2).lstrip("\\"), connections))
    return ports, vectors, instances, aliases


def split_statements(text):
    statement = []
    for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", text):
        if token.group(0) == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(token.group(0))
    if "".join(statement).strip():
        yield "".join(statement)


def bit_range(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]", text):
        return text
    if text.startswith("\\"):
        name = text[1:].split()[0]
        rest = text[1:].split(None, 1)
        return name + rest[1].strip() if len(rest) > 1 else name
    if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", text):
        raise Unreadable(f"net '{text}'")
    return text


def expand(text, vectors, width):
    text = text.strip()
    if not text:
        return [None] * width
    if text.startswith("{"):
        parts = [part for part in re.split(r"\s*,\s*", text.strip("{} \n")) if part]
        bits = []
        for part in parts:
            bits.extend(expand(part, vectors, 1) if net_name(part) not in vectors else vectors[net_name(part)])
        return bits
    name = net_name(text)
    if name in vectors and width != 1:
        return vectors[name]
    return [name]


class Design:
    def __init__(self, netlist, cells, holds):
        ports, vectors, instances, aliases = read_netlist(netlist)
        self.cells = cells
        self.ports = ports
        self.instances = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in aliases:
            root[find(left)] = find(right)
        unknown = set()
        for master, name, connections in instances:
            cell = cells.get(master)
            if cell is None:
                if any(connections.values()):
                    unknown.add(master)
                continue
            pins = {}
            for pin, text in connections.items():
                if pin in cell.buses:
                    bits = expand(text, vectors, 2)
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    bits = expand(text, vectors, 1)
                    if len(bits) != 1:
                        raise Unreadable(f"{name}: pin {pin} takes {len(bits)} bits")
                    pins[pin] = bits[0]
            pins = {pin: find(net) for pin, net in pins.items() if net is not None}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs or pin in cell.outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        if unknown:
            raise Unreadable(f"no Liberty cell for {', '.join(sorted(unknown))}")
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[find(port)] = ("", port)
            else:
                self.sinks[find(port)].append(("", port))
        self.liveness = {}
        self.constant = {"1'b0": False, "1'b1": True}
        for port, value in holds.items():
            if port not in ports:
                raise Unreadable(f"no port {port} to hold")
            self.constant[find(port)] = value
        self.propagate()

    def propagate(self):
        pending = list(self.constant)
        for name, (cell, pins) in self.instances.items():
            if cell.kind == "logic" and not cell.inputs:
                pending.extend(pins[pin] for pin in cell.outputs if pin in pins)
                for pin, (function, _) in cell.outputs.items():
                    if pin in pins:
                        self.constant[pins[pin]] = bool(function({}))
        seen = set()
        while pending:
            net = pending.pop()
            for name, _ in self.sinks.get(net, []):
                if not name or name in seen:
                    continue
                cell, pins = self.instances[name]
                if cell.kind != "logic":
                    continue
                for pin, (function, names) in cell.outputs.items():
                    output = pins.get(pin)
                    if output is None or output in self.constant:
                        continue
                    values = {bool(function(assignment)) for assignment in assignments(self, pins, names)}
                    if len(values) == 1:
                        self.constant[output] = values.pop()
                        pending.append(output)

    def live(self, name, pin):
        """Whether a change at this input can reach the cell's outputs or state under the held values."""
        if (name, pin) not in self.liveness:
            self.liveness[(name, pin)] = self.sensitive(name, pin)
        return self.liveness[(name, pin)]

    def sensitive(self, name, pin):
        cell, pins = self.instances[name]
        if pins.get(pin) in self.constant:
            return False
        if cell.kind == "logic":
            functions = [entry for entry in cell.outputs.values() if entry]
        elif cell.kind == "register":
            if pin in cell.clocks or pin in cell.asynchronous:
                return True
            functions = [cell.next_state]
        else:
            return True
        for function, names in functions:
            if pin not in names:
                continue
            others = [other for other in names if other != pin]
            for assignment in assignments(self, pins, others):
                low = dict(assignment, **{pin: False})
                high = dict(assignment, **{pin: True})
                if bool(function(low)) != bool(function(high)):
                    return True
        return False

    def loads(self, net):
        """Inputs of registers, gates, macros and output ports that a net reaches through live logic."""
        reached = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.sinks.get(net, []):
                if not name:
                    reached.add(("port", pin))
                    continue
                if not self.live(name, pin):
                    continue
                cell, pins = self.instances[name]
                if cell.kind == "logic":
                    pending.extend(pins[output] for output in cell.outputs if output in pins)
                else:
                    reached.add((name, pin))
        return reached

    def sources(self, net):
        """Input ports and register, gate and macro outputs that drive a net through live logic."""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net in self.constant:
                continue
            seen.add(net)
            if net not in self.drivers:
                raise Unreadable(f"net {net} has no driver")
            name, pin = self.drivers[net]
            if not name:
                found.add(("port", pin))
                continue
            cell, pins = self.instances[name]
            if cell.kind != "logic":
                found.add((name, pin))
                continue
            for input_pin in cell.inputs:
                if input_pin in pins and self.live(name, input_pin):
                    pending.append(pins[input_pin])
        return found

    def clock_of(self, name):
        cell, pins = self.instances[name]
        clocks = sorted(pin for pin in cell.clocks if pin in pins)
        roots = set()
        for pin in clocks:
            net = pins[pin]
            while True:
                if net not in self.drivers:
                    raise Unreadable(f"clock pin {name}/{pin} has no driver")
                driver, output = self.drivers[net]
                if not driver:
                    roots.add(output)
                    break
                driver_cell, driver_pins = self.instances[driver]
                if driver_cell.kind == "gate":
                    net = driver_pins[driver_cell.gate_clock]
                    continue
                live = [pin for pin in driver_cell.inputs if pin in driver_pins and self.live(driver, pin)]
                if driver_cell.kind != "logic" or len(live) != 1:
                    raise Unreadable(f"clock of {name}/{pin} passes {driver} ({driver_cell.name})")
                net = driver_pins[live[0]]
        if len(roots) != 1:
            raise Unreadable(f"{name} has clocks {sorted(roots)}")
        return roots.pop()


def assignments(design, pins, names):
    fixed = {}
    free = []
    for name in names:
        net = pins.get(name)
        if net is None:
            raise Unreadable(f"input {name} is unconnected")
        if net in design.constant:
            fixed[name] = design.constant[net]
        else:
            free.append(name)
    for values in itertools.product((False, True), repeat=len(free)):
        yield dict(fixed, **dict(zip(free, values)))


def output_net(design, name):
    cell, pins = design.instances[name]
    nets = [pins[pin] for pin in cell.outputs if pin in pins]
    if len(nets) != 1:
        raise Unreadable(f"{name} drives {len(nets)} nets")
    return nets[0]


def data_loads(design, name, expected, findings, text):
    loads = design.loads(output_net(design, name))
    others = sorted(f"{load}/{pin}" for load, pin in loads if (load, pin) not in expected)
    missing = sorted(f"{load}/{pin}" for load, pin in expected if (load, pin) not in loads)
    if others:
        findings.append(f"{text} {name} also drives {len(others)} loads, such as {', '.join(others[:3])}")
    if missing:
        findings.append(f"{text} {name} does not drive {', '.join(missing)}")


def check_domain(design, reset, asynchronous, findings):
    if len(asynchronous) != 2:
        findings.append(f"{reset}: {len(asynchronous)} registers have an asynchronous pin on it, 2 expected: "
                        f"{', '.join(sorted(asynchronous)[:4])}")
        return
    clocks = {name: design.clock_of(name) for name in asynchronous}
    if len(set(clocks.values())) != 1:
        findings.append(f"{reset}: the synchronizer flops are on clocks {sorted(set(clocks.values()))}")
        return
    clock = next(iter(clocks.values()))

    # order the stages by what each one drives
    first = [name for name in asynchronous
             if {load for load, _ in design.loads(output_net(design, name))} & (asynchronous - {name})]
    if len(first) != 1:
        findings.append(f"{reset}: the synchronizer flops do not form a chain")
        return
    first = first[0]
    second = (asynchronous - {first}).pop()
    cell, pins = design.instances[first]
    sources = set()
    for pin in cell.data:
        if pin in pins:
            sources |= design.sources(pins[pin])
    if sources:
        findings.append(f"{reset}: first stage {first} samples {sorted(sources)[:3]}, not a constant")

    second_cell, second_pins = design.instances[second]
    data_loads(design, first, {(second, pin) for pin in second_cell.data if pin in second_pins
                               and design.live(second, pin)}, findings, "first asynchronous stage")

    stages = [first, second]
    for _ in range(2):
        loads = design.loads(output_net(design, stages[-1]))
        successors = sorted({load for load, _ in loads})
        if len(successors) != 1 or successors[0] == "port":
            findings.append(f"{reset}: stage {stages[-1]} drives {len(successors)} registers or ports, "
                            f"such as {', '.join(successors[:3])}, not only the next stage")
            return
        following = successors[0]
        following_cell, following_pins = design.instances[following]
        if following_cell.kind != "register" or any(
                pin in following_pins and following_pins[pin] not in design.constant
                for pin in following_cell.asynchronous):
            findings.append(f"{reset}: stage after {stages[-1]} is {following}, not a plain register")
            return
        if design.clock_of(following) != clock:
            findings.append(f"{reset}: stage {following} is not on {clock}")
        pins_hit = {pin for load, pin in loads}
        if not pins_hit <= set(following_cell.data):
            findings.append(f"{reset}: stage {stages[-1]} reaches {following} on {sorted(pins_hit)}")
        stages.append(following)

    # the last plain stage resets only registers of its own clock
    loads = design.loads(output_net(design, stages[-1]))
    registers = {load for load, _ in loads if load != "port"}
    ports = sorted(pin for load, pin in loads if load == "port")
    if ports:
        findings.append(f"{reset}: last stage {stages[-1]} reaches ports {', '.join(ports[:3])}")
    foreign = sorted(name for name in registers if design.clock_of(name) != clock)
    if foreign:
        findings.append(f"{reset}: last stage {stages[-1]} resets {len(foreign)} registers off {clock}, "
                        f"such as {', '.join(foreign[:3])}")
    if not registers:
        findings.append(f"{reset}: last stage {stages[-1]} resets nothing")
    print(f"{reset}: clock {clock}, asynchronous stages {first}, {second}, plain stages "
          f"{stages[2]}, {stages[3]}, {len(registers)} registers, gates and macros reset by the last")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--reset", action="append", required=True, help="reset input port of a domain")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held in functional operation")
    args = parser.parse_args()

    findings = []
    try:
        holds = {}
        for hold in args.hold:
            port, _, value = hold.partition("=")
            if value not in ("0", "1"):
                raise Unreadable(f"hold '{hold}' is not PORT=0 or PORT=1")
            holds[port] = value == "1"
        design = Design(args.netlist, read_liberty(args.liberty), holds)

        # registers whose asynchronous pins are not held inactive
        asynchronous = defaultdict(set)
        for name, (cell, pins) in design.instances.items():
            for pin in sorted(cell.asynchronous):
                if pin not in pins:
                    findings.append(f"{name}/{pin} is unconnected")
                elif pins[pin] not in design.constant:
                    sources = design.sources(pins[pin])
                    resets = {port for kind, port in sources if kind == "port" and port in args.reset}
                    if len(resets) != 1 or len(sources) != 1:
                        findings.append(f"{name}/{pin} is driven by {sorted(sources)[:3]}, not by one reset pin")
                    else:
                        asynchronous[resets.pop()].add(name)
        for reset in args.reset:
            if reset not in design.ports:
                raise Unreadable(f"no port {reset}")
            check_domain(design, reset, asynchronous.get(reset, set()), findings)
            reached = design.loads(next(net for net, (name, pin) in design.drivers.items()
                                        if not name and pin == reset))
            stray = sorted(f"{name}/{pin}" for name, pin in reached
                           if name not in asynchronous.get(reset, set())
                           or pin not in design.instances[name][0].asynchronous)
            if stray:
                findings.append(f"{reset} reaches {len(stray)} pins other than the asynchronous pins of its "
                                f"synchronizer, such as {', '.join(stray[:3])}")
    except Unreadable as error:
        findings.append(f"cannot check: {error}")

    for text in findings:
        print(f"FAIL: {text}")
    print("RESET CHECK FAIL" if findings else "RESET CHECK PASS")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
