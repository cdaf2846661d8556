#!/usr/bin/env python3
"""Functional patch between the routed netlist and a new synthesized netlist, written as odb commands."""
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

PLAIN_FLOP = re.compile(r"^DFFHQN(x\d)_ASAP7_75t_(L|R|SL)$")
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
WORD_BITS = 64


class PatchError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.bus_width = {}
        self.state = None
        self.gate_clock = False
        self.memory = False

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    @property
    def kind(self):
        if self.gate_clock:
            return "gate"
        if self.state is not None:
            return "register"
        if self.memory:
            return "macro"
        return "logic"


def tokens_of(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", function)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", token):
            raise PatchError(f"unknown token {token!r} in function {function!r}")
    return tokens


def compile_function(function, names):
    """Python expression over words v[NAME], with M the mask of all pattern bits."""
    tokens = tokens_of(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected is not None and token != expected):
            raise PatchError(f"cannot read function {function!r} at token {position}")
        position += 1
        return token

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            take(")")
            result = f"({inner})"
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                raise PatchError(f"function {function!r} names {token}, which the cell does not have")
            result = f"v[{token!r}]"
        else:
            raise PatchError(f"cannot read function {function!r} at {token!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise PatchError(f"cannot read function {function!r}: left over from token {position}")
    return expression


def read_liberty(paths):
    cells = {}
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        stack = []
        current_type = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = re.sub(r'"[^"]*"', '""', line)
                match = group.match(line)
                if match:
                    stack.append((match.group(1), match.group(2).strip()))
                    if match.group(1) == "cell" and len(stack) == 2:
                        cells.setdefault(match.group(2).strip(), Cell(match.group(2).strip()))
                    if match.group(1) == "type" and len(stack) == 2:
                        current_type = match.group(2).strip()
                    opened = text.count("{") - 1
                else:
                    opened = text.count("{")
                closed = text.count("}")
                if match is None and opened:
                    for _ in range(opened):
                        stack.append(("", ""))
                if stack:
                    found = attribute.match(line)
                    if found:
                        record(cells, types, stack, current_type, found.group(1), found.group(2).strip(), path)
                for _ in range(closed):
                    if not stack:
                        raise PatchError(f"{path}: more groups closed than opened")
                    stack.pop()
        if stack:
            raise PatchError(f"{path}: {len(stack)} groups left open")
    for cell in cells.values():
        finish_cell(cell)
    return cells


def record(cells, types, stack, current_type, name, value, path):
    kinds = [kind for kind, _ in stack]
    if len(stack) == 2 and kinds[1] == "type" and name == "bit_width":
        types[current_type] = int(value)
        return
    if len(stack) < 2 or kinds[1] != "cell":
        return
    cell = cells[stack[1][1]]
    if len(stack) == 2 and name == "clock_gating_integrated_cell":
        cell.gate_clock = True
    if len(stack) == 3 and kinds[2] == "memory":
        cell.memory = True
    if len(stack) == 3 and kinds[2] in ("pin", "bus"):
        pin = stack[2][1]
        if name == "direction":
            cell.direction[pin] = value
        elif name == "function":
            cell.function[pin] = value
        elif name == "bus_type":
            if value not in types:
                raise PatchError(f"{path}: bus type {value} of {cell.name}/{pin} is not defined")
            cell.bus_width[pin] = types[value]
    if len(stack) == 3 and kinds[2] in ("ff", "latch"):
        if cell.state is None:
            variables = [part.strip() for part in stack[2][1].split(",")]
            cell.state = {"group": kinds[2], "variables": variables}
        if name in ("next_state", "data_in", "clocked_on", "enable", "clear", "preset"):
            cell.state[name] = value


def finish_cell(cell):
    try:
        compile_cell(cell)
    except PatchError as error:
        raise PatchError(f"cell {cell.name}: {error}") from None


def compile_cell(cell):
    if cell.kind in ("gate", "macro"):
        return
    names = list(cell.inputs)
    if cell.state is not None:
        names += cell.state["variables"]
        data = cell.state.get("next_state", cell.state.get("data_in"))
        if data is None:
            raise PatchError("a state element without next_state or data_in")
        cell.state["compiled"] = compile(compile_function(data, cell.inputs), cell.name, "eval")
    compiled = {}
    for pin in cell.outputs:
        if pin not in cell.function:
            raise PatchError(f"output {pin} has no function")
        compiled[pin] = compile(compile_function(cell.function[pin], names), f"{cell.name}/{pin}", "eval")
    cell.compiled = compiled


# netlist

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<integer>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X | re.S)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read()
        self.connect()

    def fail(self, message):
        raise PatchError(f"{self.path}: {message}")

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail(f"cannot read {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.tokens.append((kind, value))
        self.position = 0
        modules = 0
        while self.position < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"expected a module, found {self.peek()!r}")
            modules += 1
            if modules > 1:
                self.fail("more than one module, the netlist is not flat")
            self.module()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("ends early")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return kind, value

    def module(self):
        self.take("module")
        self.top = self.take()[1]
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.fail("assign statements are not supported")
            else:
                self.instance()
        self.take("endmodule")

    def declaration(self):
        way = self.take()[1]
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        while True:
            kind, name = self.take()
            if kind != "name":
                self.fail(f"expected a name in a declaration, found {name!r}")
            if bits is not None:
                self.vectors[name] = bits
            if way != "wire":
                for bit in self.expand(name):
                    self.ports[bit] = way
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expand(self, name):
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        return [name]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.take()
        if kind == "number":
            width, digits = value.split("'")
            base = digits[0].lower()
            if base != "b" or "x" in digits.lower() or "z" in digits.lower():
                self.fail(f"constant {value} is not supported")
            bits = digits[1:].replace("_", "")
            width = int(width) if width else len(bits)
            bits = bits.rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in bits]
        if kind != "name":
            self.fail(f"expected a net, found {value!r}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return self.expand(value)

    def instance(self):
        kind, cell_name = self.take()
        if kind != "name":
            self.fail(f"expected a cell name, found {cell_name!r}")
        if self.peek() == "#":
            self.fail(f"parameters on {cell_name} are not supported")
        kind, name = self.take()
        if kind != "name":
            self.fail(f"expected an instance name after {cell_name}, found {name!r}")
        if cell_name not in self.cells:
            self.fail(f"cell {cell_name} of {name} is in no Liberty file")
        cell = self.cells[cell_name]
        instance = Instance(name, cell)
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{name}: only named connections are supported")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if pin not in cell.direction:
                self.fail(f"{name}: cell {cell_name} has no pin {pin}")
            width = cell.bus_width.get(pin)
            if width is None:
                if len(bits) > 1:
                    self.fail(f"{name}/{pin}: {len(bits)} bits on a one-bit pin")
                if bits:
                    instance.pins[pin] = bits[0]
            else:
                if bits and len(bits) != width:
                    self.fail(f"{name}/{pin}: {len(bits)} bits on a bus of {width}")
                for index, bit in enumerate(bits):
                    instance.pins[f"{pin}[{width - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} is declared twice")
        self.instances[name] = instance

    def connect(self):
        for name, way in self.ports.items():
            if way == "input":
                self.driver[name] = ("port", name)
            elif way == "output":
                self.loads[name].append(("port", name))
            else:
                self.fail(f"inout port {name} is not supported")
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                way = instance.cell.direction[pin.split("[")[0]]
                if way == "output":
                    if net.startswith("1'b"):
                        self.fail(f"{instance.name}/{pin} drives a constant")
                    if net in self.driver:
                        self.fail(f"net {net} has two drivers, {self.driver[net]} and {instance.name}/{pin}")
                    self.driver[net] = (instance.name, pin)
                elif way == "input":
                    self.loads[net].append((instance.name, pin))
                else:
                    self.fail(f"{instance.name}/{pin} is {way}")


def register_key(name):
    return name.split("$")[0]


def random_word(seed, key, width):
    digest = hashlib.shake_256(f"{seed}|{key}".encode()).digest(width // 8)
    return int.from_bytes(digest, "little")


class Simulation:
    """Words of random patterns on every net, from words drawn by name for ports, registers and macros."""

    def __init__(self, netlist, seed, width):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.value = {}
        self.undriven = []
        self.run(seed)

    def source(self, seed, key):
        return random_word(seed, key, self.width)

    def run(self, seed):
        netlist = self.netlist
        mask = self.mask
        pending = {}
        ready = []
        for net, (owner, pin) in netlist.driver.items():
            if owner == "port":
                self.value[net] = self.source(seed, f"port:{net}")
        for instance in netlist.instances.values():
            kind = instance.cell.kind
            if kind == "logic":
                inputs = [net for pin, net in instance.pins.items()
                          if instance.cell.direction[pin.split("[")[0]] == "input"]
                pending[instance.name] = len(set(inputs))
                if not inputs:
                    ready.append(instance)
            elif kind == "register":
                self.register_outputs(seed, instance)
            else:
                for pin, net in instance.pins.items():
                    if instance.cell.direction[pin.split("[")[0]] == "output":
                        self.value[net] = self.source(seed, f"{kind}:{instance.name}/{pin}")
        waiting = defaultdict(list)
        for instance in netlist.instances.values():
            if instance.cell.kind != "logic":
                continue
            for pin, net in instance.pins.items():
                if instance.cell.direction[pin.split("[")[0]] == "input":
                    if instance.name not in waiting[net]:
                        waiting[net].append(instance.name)
        known = list(self.value)
        for net in list(netlist.loads):
            if net.startswith("1'b"):
                self.value[net] = mask if net == "1'b1" else 0
                known.append(net)
            elif net not in netlist.driver:
                self.value[net] = 0
                self.undriven.append(net)
                known.append(net)

        def settle(net):
            for name in waiting.get(net, ()):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(netlist.instances[name])

        for net in known:
            settle(net)
        evaluated = 0
        while ready:
            instance = ready.pop()
            evaluated += 1
            values = {pin: self.value[net] for pin, net in instance.pins.items()
                      if instance.cell.direction[pin] == "input"}
            for pin in instance.cell.inputs:
                values.setdefault(pin, 0)
            for pin, expression in instance.cell.compiled.items():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                self.value[net] = eval(expression, {"M": mask}, {"v": values}) & mask
                settle(net)
        logic = sum(1 for instance in netlist.instances.values() if instance.cell.kind == "logic")
        if evaluated != logic:
            raise PatchError(f"{netlist.path}: {logic - evaluated} gates are on a combinational loop")

    def register_outputs(self, seed, instance):
        state = instance.cell.state
        held = self.source(seed, f"register:{register_key(instance.name)}")
        values = {pin: 0 for pin in instance.cell.inputs}
        data_pins = [pin for pin in instance.cell.inputs if pin == "D"]
        if not data_pins:
            raise PatchError(f"{instance.name}: register cell {instance.cell.name} has no D pin")
        values["D"] = held
        first = eval(state["compiled"], {"M": self.mask}, {"v": values}) & self.mask
        variables = state["variables"]
        values[variables[0]] = first
        if len(variables) > 1:
            values[variables[1]] = first ^ self.mask
        for pin, expression in instance.cell.compiled.items():
            net = instance.pins.get(pin)
            if net is not None:
                self.value[net] = eval(expression, {"M": self.mask}, {"v": values}) & self.mask


# cones and clocks

def clock_root(netlist, net):
    """The clock port or clock gate behind a clock pin, through buffers and inverters."""
    for _ in range(1000):
        if net not in netlist.driver:
            return f"undriven:{net}"
        owner = netlist.driver[net][0]
        if owner == "port":
            return net
        instance = netlist.instances[owner]
        if instance.cell.kind == "gate":
            return f"gate:{register_key(owner)}"
        if instance.cell.kind == "logic" and PASS_CELL.match(instance.cell.name) and "A" in instance.pins:
            net = instance.pins["A"]
            continue
        return f"cell:{owner}"
    raise PatchError(f"clock path behind {net} does not end")


def endpoints(netlist):
    """Data inputs of registers, clock gates and macros, keyed alike in both netlists."""
    points = {}
    for instance in netlist.instances.values():
        kind = instance.cell.kind
        if kind == "logic":
            continue
        key_name = register_key(instance.name) if kind == "register" else instance.name
        clock_pins = set()
        if kind == "register":
            clocked = instance.cell.state.get("clocked_on", instance.cell.state.get("enable", ""))
            clock_pins = set(re.findall(r"[A-Za-z_]\w*", clocked))
        for pin, net in instance.pins.items():
            if instance.cell.direction[pin.split("[")[0]] != "input":
                continue
            if kind == "gate" and pin == "CLK":
                continue
            if kind == "macro" and pin.split("[")[0] in ("rclk", "wclk", "clk"):
                continue
            if pin in clock_pins:
                continue
            points[(kind, key_name, pin)] = (instance.name, pin, net)
    return points


def cone(netlist, nets):
    """Gates in the fan-in of the nets, up to registers, macros, clock gates and ports."""
    seen = set()
    gates = set()
    front = list(nets)
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        owner = netlist.driver.get(net)
        if owner is None or owner[0] == "port":
            continue
        instance = netlist.instances[owner[0]]
        if instance.cell.kind != "logic":
            continue
        gates.add(instance.name)
        for pin, source in instance.pins.items():
            if instance.cell.direction[pin] == "input":
                front.append(source)
    return gates


def clock_nets(netlist):
    """Nets of the clock networks: from clock ports and clock gates through buffers, and clock gate inputs."""
    roots = set()
    for instance in netlist.instances.values():
        if instance.cell.kind == "gate":
            for pin, net in instance.pins.items():
                if instance.cell.direction[pin] == "output":
                    roots.add(net)
                if pin == "CLK":
                    roots.add(net)
        if instance.cell.kind == "register":
            clocked = instance.cell.state.get("clocked_on", "")
            for pin in re.findall(r"[A-Za-z_]\w*", clocked):
                if pin in instance.pins:
                    roots.add(instance.pins[pin])
        if instance.cell.kind == "macro":
            for pin in ("rclk", "wclk", "clk"):
                if pin in instance.pins:
                    roots.add(instance.pins[pin])
    nets = set()
    front = list(roots)
    while front:
        net = front.pop()
        if net in nets:
            continue
        nets.add(net)
        owner = netlist.driver.get(net)
        if owner and owner[0] != "port":
            instance = netlist.instances[owner[0]]
            if instance.cell.kind == "logic" and PASS_CELL.match(instance.cell.name):
                front.append(instance.pins["A"])
        for load, pin in netlist.loads.get(net, ()):
            if load == "port":
                continue
            instance = netlist.instances[load]
            if instance.cell.kind == "logic" and PASS_CELL.match(instance.cell.name) and "Y" in instance.pins:
                front.append(instance.pins["Y"])
    return nets


# patch

class Patch:
    def __init__(self, args):
        self.args = args
        self.cells = read_liberty(args.liberty)
        self.base = Netlist(args.base, self.cells)
        self.new = Netlist(args.new, self.cells)
        width = WORD_BITS * args.rounds
        self.base_sim = Simulation(self.base, args.seed, width)
        self.new_sim = Simulation(self.new, args.seed, width)
        self.mask = (1 << width) - 1
        self.width = width
        self.lines = []

    def usable(self, value):
        ones = value.bit_count()
        return self.args.least_ones <= ones <= self.width - self.args.least_ones

    def compare(self):
        base_points = endpoints(self.base)
        new_points = endpoints(self.new)
        self.changed = []
        self.added = []
        for key, (name, pin, net) in sorted(new_points.items()):
            kind = key[0]
            target = self.new_sim.value.get(net)
            if key not in base_points:
                if kind != "register":
                    raise PatchError(f"{kind} {name} pin {pin} has no counterpart in the base netlist")
                if name not in [added for added, _ in self.added]:
                    self.added.append((name, self.new.instances[name]))
                continue
            base_name, base_pin, base_net = base_points[key]
            if self.base_sim.value.get(base_net) != target:
                self.changed.append((base_name, base_pin, net))
        removed = sorted({key[1] for key in base_points if key[0] == "register"
                          and not any(key[1].startswith(prefix) for prefix in self.args.leave_out)}
                         - {key[1] for key in new_points if key[0] == "register"})
        if removed:
            raise PatchError(f"registers of the base netlist are gone from the new one: {', '.join(removed[:10])}")
        for name, instance in self.new.instances.items():
            if instance.cell.kind != "register":
                continue
            base_name = self.base_register(register_key(name))
            if base_name is None:
                continue
            for pin in re.findall(r"[A-Za-z_]\w*", instance.cell.state.get("clocked_on", "")):
                new_root = clock_root(self.new, instance.pins[pin])
                base_root = clock_root(self.base, self.base.instances[base_name].pins[pin])
                if new_root != base_root:
                    raise PatchError(f"{name}: clock moves from {base_root} to {new_root}, which the patch does not do")

    def base_register(self, key):
        if not hasattr(self, "base_registers"):
            self.base_registers = {register_key(name): name for name, instance in self.base.instances.items()
                                   if instance.cell.kind == "register"}
        return self.base_registers.get(key)

    def rewire_points(self):
        """Each changed input is moved alone, or the highest net of a buffer tree that feeds only inputs
        changed to the same function gets a new driver."""
        targets = {}
        for base_name, base_pin, new_net in self.changed:
            targets[(base_name, base_pin)] = self.new_sim.value[new_net]
        self.rewired_nets = {}
        self.moved_pins = []
        self.tree_nets = set()
        mask = self.mask

        def tree_value(net):
            """The function that every load of the net needs, or None where the tree is not pure."""
            wanted = set()
            for load, pin in self.base.loads.get(net, ()):
                if load == "port":
                    return None
                instance = self.base.instances[load]
                if (load, pin) in targets:
                    wanted.add(targets[(load, pin)])
                elif instance.cell.kind == "logic" and PASS_CELL.match(instance.cell.name) and pin == "A":
                    below = tree_value(instance.pins.get("Y"))
                    if below is None:
                        return None
                    wanted.add(below ^ mask if instance.cell.name.startswith("INV") else below)
                else:
                    return None
            return wanted.pop() if len(wanted) == 1 else None

        done = set()
        for base_name, base_pin, new_net in self.changed:
            if (base_name, base_pin) in done:
                continue
            net = self.base.instances[base_name].pins[base_pin]
            if tree_value(net) is None:
                self.moved_pins.append((base_name, base_pin, self.new_sim.value[new_net]))
                done.add((base_name, base_pin))
                continue
            top = net
            parity = 0
            best = net
            while True:
                owner = self.base.driver.get(top)
                if owner is None or owner[0] == "port":
                    break
                instance = self.base.instances[owner[0]]
                if not (instance.cell.kind == "logic" and PASS_CELL.match(instance.cell.name)):
                    break
                above = instance.pins["A"]
                if tree_value(above) is None:
                    break
                top = above
                parity ^= instance.cell.name.startswith("INV")
                if not parity:
                    best = top
            self.rewired_nets[best] = tree_value(best)
            front = [best]
            while front:
                net = front.pop()
                self.tree_nets.add(net)
                for load, pin in self.base.loads.get(net, ()):
                    if (load, pin) in targets:
                        done.add((load, pin))
                    elif load != "port" and "Y" in self.base.instances[load].pins:
                        front.append(self.base.instances[load].pins["Y"])

    def build_index(self):
        clock = clock_nets(self.base)
        self.exact = {}
        for net, value in self.base_sim.value.items():
            if net in clock or net in self.tree_nets or net.startswith("1'b") or net in self.base_sim.undriven:
                continue
            if net in self.base.ports and self.base.ports[net] == "output":
                continue
            if not self.usable(value):
                continue
            self.exact.setdefault(value, []).append(net)
        for value, nets in self.exact.items():
            nets.sort(key=self.preference)

    def preference(self, net):
        """Nets behind the fewest buffers come first; a port's own net comes last, since its buffer stays."""
        depth = 0
        current = net
        port = False
        while True:
            owner = self.base.driver.get(current)
            if owner is None:
                break
            if owner[0] == "port":
                port = current == net
                break
            instance = self.base.instances[owner[0]]
            if not (instance.cell.kind == "logic" and PASS_CELL.match(instance.cell.name)):
                break
            upstream = self.base.driver.get(instance.pins["A"])
            if upstream is not None and upstream[0] == "port":
                break
            depth += 1
            current = instance.pins["A"]
        return (port, depth, len(self.base.loads.get(net, ())), net)

    def plan(self):
        """Which nets of the new cones are taken from the base, through an inverter, or copied."""
        new = self.new
        value = self.new_sim.value
        mask = self.mask
        added = {name for name, _ in self.added}
        cost = {}
        choice = {}

        def solve(net):
            if net in cost:
                return cost[net]
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in cost:
                    continue
                word = value[current]
                owner = new.driver.get(current)
                if owner is not None and owner[0] != "port" and owner[0] in added:
                    cost[current], choice[current] = 0, ("register", owner)
                    continue
                if word in self.exact:
                    cost[current], choice[current] = 0, ("base", self.exact[word][0])
                    continue
                if owner is None:
                    raise PatchError(f"new net {current} has no driver and no match in the base netlist")
                if owner[0] == "port":
                    raise PatchError(f"port {current} of the new netlist has no net in the base netlist")
                instance = new.instances[owner[0]]
                if instance.cell.kind != "logic":
                    raise PatchError(f"new net {current} from {instance.name} has no match in the base netlist")
                sources = sorted({source for pin, source in instance.pins.items()
                                  if instance.cell.direction[pin] == "input"})
                if not expanded:
                    stack.append((current, True))
                    stack.extend((source, False) for source in sources if source not in cost)
                    continue
                copy = 1 + sum(cost[source] for source in sources)
                complement = self.exact.get(word ^ mask)
                if complement and copy > 1:
                    cost[current], choice[current] = 1, ("inverted", complement[0])
                else:
                    cost[current], choice[current] = copy, ("copy", owner[0])
            return cost[net]

        root_nets = {}
        for _, _, new_net in self.changed:
            root_nets.setdefault(value[new_net], new_net)
        for name, instance in self.added:
            net = instance.pins.get("D")
            if net is None:
                raise PatchError(f"new register {name} has no D")
            root_nets.setdefault(value[net], net)
        for net in root_nets.values():
            solve(net)
        self.choice = choice
        self.root_nets = root_nets

    def emit(self):
        args = self.args
        new = self.new
        out = self.lines
        prefix = args.prefix
        db_net = {}
        counters = {"cell": 0, "net": 0}
        copied = []
        inverters = {}
        taken = set()

        def fresh(kind):
            counters[kind] += 1
            return f"{prefix}{kind}_{counters[kind]}"

        def tcl(name):
            return "{" + name + "}"

        # the nets that get a new driver in place of their old one
        rewired_by_value = {}
        for net, word in self.rewired_nets.items():
            rewired_by_value.setdefault(word, []).append(net)

        out.append("# new registers")
        for name, instance in self.added:
            match = PLAIN_FLOP.match(instance.cell.name)
            if not match:
                raise PatchError(f"new register {name} is a {instance.cell.name}, which has no scan twin here")
            scan_master = f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"
            if scan_master not in self.cells:
                raise PatchError(f"no Liberty cell {scan_master} for {name}")
            root = clock_root(new, instance.pins["CLK"])
            if root.startswith("gate:"):
                gates = [other for other in self.base.instances
                         if register_key(other) == root[5:] and self.base.instances[other].cell.kind == "gate"]
                if not gates:
                    raise PatchError(f"{name}: clock gate {root[5:]} is not in the base netlist")
                root = f"gate:{gates[0]}"
            elif root not in self.base.ports:
                raise PatchError(f"{name}: clock from {root}, neither a clock port nor a clock gate")
            # brackets of hierarchical names are escaped in the database, as the Verilog reader leaves them
            db_name = name.replace("[", "\\[").replace("]", "\\]")
            out.append(f"set inst [odb::dbInst_create $block [patch_master {scan_master}] {tcl(db_name)}]")
            output = instance.pins.get("QN")
            if output is None:
                raise PatchError(f"new register {name} has no QN")
            net_name = fresh("net")
            db_net[output] = net_name
            out.append(f"set net [odb::dbNet_create $block {net_name}]")
            out.append("[$inst findITerm QN] connect $net")
            out.append(f"dict set ::eco_flops {tcl(db_name)} {tcl(root)}")

        def net_for(net, wanted_name=None):
            """Name of the database net that carries the new net, creating the logic on the way."""
            if net in db_net:
                return db_net[net]
            kind, what = self.choice[net]
            if kind == "base":
                db_net[net] = what
                taken.add(what)
                return what
            if kind == "register":
                return db_net[net]
            name = wanted_name or fresh("net")
            if wanted_name is None:
                out.append(f"odb::dbNet_create $block {tcl(name)}")
            db_net[net] = name
            if kind == "inverted":
                cell = fresh("cell")
                inverters[cell] = what
                taken.add(what)
                out.append(f"set inst [odb::dbInst_create $block [patch_master {args.inverter}] {cell}]")
                out.append(f"[$inst findITerm A] connect [patch_net {tcl(what)}]")
                out.append(f"[$inst findITerm Y] connect [patch_net {tcl(name)}]")
                return name
            instance = new.instances[what]
            sources = {pin: net_for(source) for pin, source in instance.pins.items()
                       if instance.cell.direction[pin] == "input"}
            cell = fresh("cell")
            copied.append((cell, instance))
            out.append(f"set inst [odb::dbInst_create $block [patch_master {instance.cell.name}] {cell}]")
            for pin, source in sorted(sources.items()):
                out.append(f"[$inst findITerm {pin}] connect [patch_net {tcl(source)}]")
            for pin in instance.cell.outputs:
                if instance.pins.get(pin) == net:
                    out.append(f"[$inst findITerm {pin}] connect [patch_net {tcl(name)}]")
            return name

        # base model of the edits, for the sweep
        base = self.base
        loads = {net: list(pins) for net, pins in base.loads.items()}
        drivers = dict(base.driver)
        freed = []
        cut = set()
        destroyed_nets = set()

        out.append("")
        out.append("# nets that take a new function whole")
        for net, word in sorted(self.rewired_nets.items()):
            new_net = self.root_nets[word]
            owner = drivers[net]
            out.append(f"[[patch_inst {tcl(owner[0])}] findITerm {owner[1]}] disconnect")
            freed.append(owner[0])
            cut.add(owner)
            drivers.pop(net)
            kind, what = self.choice[new_net]
            if kind in ("copy", "inverted") and new_net not in db_net:
                net_for(new_net, wanted_name=net)
            else:
                source = net_for(new_net)
                for load, pin in loads.get(net, []):
                    out.append(f"[[patch_inst {tcl(load)}] findITerm {pin}] disconnect")
                    out.append(f"[[patch_inst {tcl(load)}] findITerm {pin}] connect [patch_net {tcl(source)}]")
                    loads.setdefault(source, []).append((load, pin))
                loads[net] = []
                out.append(f"odb::dbNet_destroy [patch_net {tcl(net)}]")
                destroyed_nets.add(net)

        out.append("")
        out.append("# inputs moved to new nets")
        for base_name, base_pin, word in self.moved_pins:
            new_net = self.root_nets[word]
            source = net_for(new_net)
            old = base.instances[base_name].pins[base_pin]
            out.append(f"[[patch_inst {tcl(base_name)}] findITerm {base_pin}] disconnect")
            out.append(f"[[patch_inst {tcl(base_name)}] findITerm {base_pin}] connect [patch_net {tcl(source)}]")
            loads[old] = [load for load in loads[old] if load != (base_name, base_pin)]
            if drivers.get(old) and drivers[old][0] != "port":
                freed.append(drivers[old][0])

        out.append("")
        out.append("# data inputs of the new registers")
        for name, instance in self.added:
            source = net_for(instance.pins["D"])
            out.append(f"[[patch_inst {tcl(name)}] findITerm D] connect [patch_net {tcl(source)}]")
            for pin, net in sorted(instance.pins.items()):
                if pin in ("D", "CLK", "QN"):
                    continue
                raise PatchError(f"new register {name} has pin {pin}, which the patch does not connect")

        # loads that the new logic puts on base nets keep their drivers alive
        for net in taken:
            loads.setdefault(net, []).append(("new", "pin"))

        # gates of the base left without loads
        dead = []
        front = list(dict.fromkeys(freed))
        dead_set = set()
        while front:
            name = front.pop()
            if name in dead_set or name not in base.instances:
                continue
            instance = base.instances[name]
            if instance.cell.kind != "logic":
                continue
            outputs = [net for pin, net in instance.pins.items()
                       if instance.cell.direction[pin] == "output" and (name, pin) not in cut]
            if any(loads.get(net) for net in outputs):
                continue
            dead_set.add(name)
            dead.append(name)
            for pin, net in instance.pins.items():
                if instance.cell.direction[pin] != "input":
                    continue
                loads[net] = [load for load in loads.get(net, []) if load != (name, pin)]
                owner = drivers.get(net)
                if owner and owner[0] != "port":
                    front.append(owner[0])
        dead_nets = set()
        for name in dead:
            for pin, net in base.instances[name].pins.items():
                if net.startswith("1'b") or net in base.ports or net in destroyed_nets:
                    continue
                owner = drivers.get(net)
                if (owner is None or owner[0] in dead_set) and not loads.get(net):
                    dead_nets.add(net)

        out.append("")
        out.append("# gates that drive nothing now")
        for name in dead:
            out.append(f"odb::dbInst_destroy [patch_inst {tcl(name)}]")
        for net in sorted(dead_nets):
            out.append(f"odb::dbNet_destroy [patch_net {tcl(net)}]")

        self.copied = copied
        self.inverters = inverters
        self.dead = dead

    def write(self):
        args = self.args
        full = cone(self.new, [net for _, _, net in self.changed]
                    + [instance.pins["D"] for _, instance in self.added])
        header = [
            f"# generated by scripts/eco_patch.py from {args.base} and {args.new}; do not edit",
            "set block [ord::get_db_block]",
            "set db [ord::get_db]",
            "set ::eco_flops [dict create]",
            "",
            "proc patch_inst {name} {",
            "  set inst [[ord::get_db_block] findInst $name]",
            "  if {$inst eq \"NULL\"} { set inst [[ord::get_db_block] findInst [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] }",
            "  if {$inst eq \"NULL\"} { error \"patch: no instance $name\" }",
            "  return $inst",
            "}",
            "proc patch_net {name} {",
            "  set net [[ord::get_db_block] findNet $name]",
            "  if {$net eq \"NULL\"} { set net [[ord::get_db_block] findNet [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] }",
            "  if {$net eq \"NULL\"} { error \"patch: no net $name\" }",
            "  return $net",
            "}",
            "proc patch_master {name} {",
            "  set master [[ord::get_db] findMaster $name]",
            "  if {$master eq \"NULL\"} { error \"patch: no master $name\" }",
            "  return $master",
            "}",
            "",
        ]
        with open(args.tcl, "w") as handle:
            handle.write("\n".join(header + self.lines) + "\n")

        report = []
        report.append(f"base netlist {args.base}: {len(self.base.instances)} cells")
        report.append(f"new netlist {args.new}: {len(self.new.instances)} cells")
        report.append(f"patterns: {args.rounds} rounds of {WORD_BITS}-bit words, seed {args.seed}")
        if self.base_sim.undriven or self.new_sim.undriven:
            report.append(f"undriven nets read as 0: {len(self.base_sim.undriven)} in the base, "
                          f"{len(self.new_sim.undriven)} in the new netlist")
        report.append(f"new registers: {len(self.added)}")
        for name, instance in self.added:
            report.append(f"  {name} ({instance.cell.name})")
        report.append(f"changed inputs: {len(self.changed)}")
        for base_name, base_pin, new_net in self.changed:
            report.append(f"  {base_name}/{base_pin}")
        report.append(f"nets given a new driver: {len(self.rewired_nets)}; inputs moved alone: {len(self.moved_pins)}")
        for net in sorted(self.rewired_nets):
            report.append(f"  net {net}")
        report.append(f"cone without matching: {len(full)} gates")
        report.append(f"cone with matching: {len(self.copied)} gates copied, {len(self.inverters)} inverters")
        for cell, instance in self.copied:
            report.append(f"  {cell}: {instance.cell.name} from {instance.name}")
        for cell, source in self.inverters.items():
            report.append(f"  {cell}: inverter of {source}")
        matched = sorted({what for kind, what in self.choice.values() if kind == "base"})
        report.append(f"base nets taken into the new logic: {len(matched)}")
        for net in matched:
            report.append(f"  {net}")
        report.append(f"base gates removed: {len(self.dead)}")
        for name in self.dead:
            report.append(f"  {name} ({self.base.instances[name].cell.name})")
        text = "\n".join(report)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(text + "\n")
        print(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with every cell of both netlists")
    parser.add_argument("--tcl", required=True, help="patch to write, odb commands")
    parser.add_argument("--report", help="summary to write")
    parser.add_argument("--leave-out", action="append", default=[], metavar="PREFIX",
                        help="registers of the base netlist, such as spares, that the new one lacks")
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell for a net taken as a complement")
    parser.add_argument("--rounds", type=int, default=1024, help="64-bit words of random patterns on each net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--least-ones", type=int, default=16,
                        help="a net matches only if its patterns hold this many ones and zeros at least")
    args = parser.parse_args()
    try:
        patch = Patch(args)
        patch.compare()
        if not patch.changed and not patch.added:
            raise PatchError("the netlists do not differ")
        patch.rewire_points()
        patch.build_index()
        patch.plan()
        patch.emit()
        patch.write()
    except PatchError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
