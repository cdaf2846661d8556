#!/usr/bin/env python3
"""Power of a signed-off layout by class of cell and by unit, from sign-off's instance power table."""
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
MACRO_CELL = re.compile(r"^fakeregfile_")
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
CLOCK_PIN = "CLK"

# instance names that the layout's tools give, without a unit
CLOCK_BUFFER_NAME = re.compile(r"^clkbuf_")
HOLD_NAME = re.compile(r"^hold\d")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|input|output)(?=\d|_)")
REMAP_NAME = re.compile(r"^remap\d")
ECO_NAME = re.compile(r"^eco_\w+_cell_\d+$")
SCAN_PORT_NAME = re.compile(r"^scan_(in|out)_buffer_")
SPARE_NAME = re.compile(r"^spare_")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
WORD_FLOP = re.compile(r"^g_row\[\d+\]\.u_hash\.g_word\[\d+\]\.word_q\[")
UNIT_ORDER = ["u_ingress", "u_regs", "u_epoch", "u_tick", "u_sweep", "u_min", "u_egress", "u_core_reset",
              "u_ref_reset"]

TREE_AND_REPAIR = "tree and repair"
SEVERAL_UNITS = "logic between units"
SPARES = "spare cells"
PHYSICAL = "fill, tap and decap"


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    text = Path(path).read_text()
    if not text.strip():
        fail(f"{path} is empty")
    if not text.endswith("\n"):
        fail(f"{path}: the last line is cut short (no line end)")
    lines = text.split("\n")[:-1]
    if lines[0].split("\t") != COLUMNS:
        fail(f"{path} line 1: header is not {' '.join(COLUMNS)}")
    rows = []
    seen = set()
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path} line {index}"
        if len(fields) != len(COLUMNS):
            fail(f"{where}: {len(fields)} columns, not {len(COLUMNS)}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            fail(f"{where}: no instance or cell name")
        if name in seen:
            fail(f"{where}: instance {name} is listed twice")
        seen.add(name)
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{where}: total {total} W is not the sum of its parts")
        rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_figures(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return report.get("name", Path(path).parent.name), {name: float(figures[name]) for name in FIGURES}


def read_macro_power(config):
    """The mW a macro that sign-off adds, by macro cell, from the configuration and the files it includes."""
    macro_mw = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"{path} does not exist")
        try:
            with open(path, "rb") as handle:
                settings = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} is not TOML ({error})")
        included = settings.get("include", [])
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
        macro_mw.update(settings.get("power", {}).get("macro_mw", {}))
    return macro_mw


TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdDoO]\w+|\d+|\S")


def read_netlist(path):
    """Instances with their pins and nets, and the nets of the input and output ports, of a flat netlist."""
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    tokens = [token.replace(" ", "") for token in TOKEN.findall(text)]
    widths = {}
    instances = {}
    ports = {"input": set(), "output": set()}
    position = 0

    def bits(name):
        if name in widths:
            high, low = widths[name]
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
        return [name]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                nets.extend(expression())
            position += 1
            return nets
        position += 1
        if "'" in token:
            return []
        return bits(token.lstrip("\\"))

    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token in ("module", "endmodule"):
            position += 1
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                span = (high, low)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if span:
                        widths[name] = span
                    if token in ports:
                        ports[token].update(bits(name))
                position += 1
            position += 1
            continue
        cell = token
        name = tokens[position + 1].lstrip("\\")
        if tokens[position + 2] != "(":
            fail(f"{path}: cannot read the statement at '{cell} {name}'")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: instance {name}: cannot read its connections at '{tokens[position]}'")
            pin = tokens[position + 1]
            position += 3
            nets = expression() if tokens[position] != ")" else []
            if tokens[position] != ")":
                fail(f"{path}: instance {name}: pin {pin} is not closed")
            position += 1
            pins[pin] = nets
        position += 1
        if tokens[position] != ";":
            fail(f"{path}: instance {name} is not ended by ';'")
        position += 1
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances, ports


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for net in self.ports["input"]:
            self.driver[net] = None
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        undriven = sorted(net for net in self.loads if net not in self.driver)
        if undriven:
            fail(f"{path}: {len(undriven)} nets with loads have no driver, such as {undriven[0]}")

    def outputs(self, name):
        pins = self.instances[name][1]
        return [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]

    def inputs(self, name, pins=None):
        connected = self.instances[name][1]
        return [net for pin, nets in connected.items() if pin not in OUTPUT_PINS and (pins is None or pin in pins)
                for net in nets]


def is_sequential(cell):
    return bool(MACRO_CELL.match(cell) or FLOP_CELL.match(cell) or CLOCK_GATE_CELL.match(cell))


def named_unit(name):
    """The unit that an instance's name places it in, or None for names without one."""
    match = re.match(r"(g_row\[\d+\])\.(u_\w+)(\.g_bank\[\d+\]\.u_bank)?\.", name)
    if match:
        return f"{match.group(1)}.{match.group(2)}{'.g_bank[*]' if match.group(3) else ''}"
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else None


def classify(name, cell):
    """Class and subclass of one instance; the first rule that matches wins."""
    if MACRO_CELL.match(cell):
        return "macros", "Liberty power"
    if FLOP_CELL.match(cell):
        if SPARE_NAME.match(name):
            return "flops", "spare flops"
        if WORD_FLOP.match(name):
            return "flops", "hash matrix words (g_row[*].u_hash.g_word[*].word_q)"
        if re.match(r"g_row\[\d+\]\.u_hash\.", name):
            return "flops", "hash pipeline and partial sums (g_row[*].u_hash)"
        if re.match(r"g_row\[\d+\]\.u_row\.", name):
            return "flops", "engine (g_row[*].u_row)"
        return "flops", "other flops"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates", "ICGx8DC" if cell.startswith("ICGx8DC") else None
    if CLOCK_BUFFER_NAME.match(name):
        return "clock buffers", None
    if HOLD_NAME.match(name):
        return "hold buffers", None
    match = REPAIR_NAME.match(name)
    if match:
        return "repair buffers", f"{match.group(1)}*"
    if SPARE_NAME.match(name):
        return "spare cells", None
    if PHYSICAL_CELL.match(cell):
        return "fill, tap, decap and tie cells", "tie cells" if cell.startswith("TIE") else None
    if REMAP_NAME.match(name):
        return "other logic", "logic rebuilt by the layout's repair (remap*)"
    if ECO_NAME.match(name):
        return "other logic", "logic of an ECO (eco_*)"
    if SCAN_PORT_NAME.match(name):
        return "other logic", "scan port buffers"
    if SYNTHESIS_NAME.match(name):
        return "other logic", "synthesized logic without a unit name"
    if named_unit(name):
        return "other logic", "logic with a unit name"
    return "other logic", "names of no known kind"


SUBCLASS_ORDER = ["Liberty power", "engine (g_row[*].u_row)", "hash pipeline and partial sums (g_row[*].u_hash)",
                  "hash matrix words (g_row[*].u_hash.g_word[*].word_q)", "other flops", "spare flops"]
CLASS_ORDER = ["macros", "flops", "clock buffers", "clock gates", "repair buffers", "hold buffers",
               "fill, tap, decap and tie cells", "spare cells", "other logic"]


def endpoint_unit(name, cell):
    unit = named_unit(name)
    if unit:
        return unit
    if SPARE_NAME.match(name):
        return SPARES
    return None


def gather(net, memo, step):
    """Union of step's own values over the net and every net after it, with step giving (values, next nets)."""
    stack = [net]
    open_nets = {}
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in open_nets:
            own, following = open_nets.pop(current)
            for after in following:
                own |= memo.get(after, set())
            memo[current] = own
            stack.pop()
            continue
        own, following = step(current)
        open_nets[current] = (own, following)
        # a net already open lies on a loop of logic, which adds nothing more
        stack.extend(after for after in following if after not in memo and after not in open_nets)
    return memo[net]


def trace_units(netlist, rows):
    """Unit of each logic cell without a unit name: the one unit whose registers, macros and clock gates its output
    reaches through logic and buffers."""
    memo = {}

    def step(net):
        units = {"ports"} if net in netlist.ports["output"] else set()
        following = []
        for load, pin in netlist.loads.get(net, []):
            cell = netlist.instances[load][0]
            if is_sequential(cell) or SPARE_NAME.match(load):
                units.add(endpoint_unit(load, cell) or "unnamed registers")
            else:
                following.extend(netlist.outputs(load))
        return units, following

    source_memo = {}

    def source_step(net):
        source = netlist.driver.get(net)
        if source is None:
            return {"ports"}, []
        cell = netlist.instances[source[0]][0]
        if is_sequential(cell) or SPARE_NAME.match(source[0]):
            return {endpoint_unit(source[0], cell) or "unnamed registers"}, []
        return set(), netlist.inputs(source[0])

    # logic that feeds several units, or ports alone, is given to the one unit that drives it, where there is one
    traced = {}
    for name, cell, *_ in rows:
        if PHYSICAL_CELL.match(cell) or not any(kind.match(name) for kind in (SYNTHESIS_NAME, REMAP_NAME, ECO_NAME)):
            continue
        units = set()
        for net in netlist.outputs(name):
            units |= gather(net, memo, step)
        units.discard("ports")
        if len(units) != 1:
            units = set()
            for net in netlist.inputs(name):
                units |= gather(net, source_memo, source_step)
            units.discard("ports")
        traced[name] = units.pop() if len(units) == 1 else SEVERAL_UNITS
    return traced


def unit_of(name, cell, traced):
    unit = named_unit(name)
    if unit:
        return unit
    if name in traced:
        return traced[name]
    if SPARE_NAME.match(name):
        return SPARES
    if PHYSICAL_CELL.match(cell):
        return PHYSICAL
    return TREE_AND_REPAIR


def unit_key(unit):
    match = re.match(r"g_row\[(\d+)\]\.(\S+)", unit)
    if match:
        part = {"u_hash": 0, "u_row": 1, "u_row.g_bank[*]": 2}.get(match.group(2), 3)
        return (1, int(match.group(1)), part, unit)
    if unit in UNIT_ORDER:
        return (0, UNIT_ORDER.index(unit), 0, unit)
    tail = [SEVERAL_UNITS, TREE_AND_REPAIR, SPARES, PHYSICAL]
    return (2, tail.index(unit) if unit in tail else -1, 0, unit)


def upper_tree(netlist, names):
    """Clock buffers that drive no flop's clock pin, only other buffers, clock gates and macros."""
    upper = set()
    for name in names:
        leaf = False
        for net in netlist.outputs(name):
            for load, pin in netlist.loads.get(net, []):
                if pin == CLOCK_PIN and FLOP_CELL.match(netlist.instances[load][0]):
                    leaf = True
        if not leaf:
            upper.add(name)
    return upper


def word_cone(netlist, power):
    """Cells in front of the matrix words' D pins, and those of them whose outputs reach nothing else."""
    words = [name for name in netlist.instances if WORD_FLOP.match(name)]
    cone = set()
    pending = [net for name in words for net in netlist.inputs(name, {"D"})]
    while pending:
        net = pending.pop()
        source = netlist.driver.get(net)
        if source is None or source[0] in cone or is_sequential(netlist.instances[source[0]][0]):
            continue
        cone.add(source[0])
        pending.extend(netlist.inputs(source[0]))

    memo = {}

    def step(net):
        found = {True} if net in netlist.ports["output"] else set()
        following = []
        for load, pin in netlist.loads.get(net, []):
            if WORD_FLOP.match(load) and pin == "D":
                continue
            if load in cone:
                following.extend(netlist.outputs(load))
            else:
                found.add(True)
        return found, following

    def reaches_elsewhere(name):
        return any(gather(net, memo, step) for net in netlist.outputs(name))

    only = {name for name in cone if not reaches_elsewhere(name)}
    return {
        "words": len(words),
        "words_mw": sum(power[name] for name in words),
        "cone_cells": len(cone),
        "cone_mw": sum(power[name] for name in cone),
        "only_cells": len(only),
        "only_mw": sum(power[name] for name in only),
        "cone": cone,
        "only": only,
    }


def text_table(title, rows, total_cells, total_mw, reference_mw):
    out = [title, f"{'':58s}{'cells':>9s}{'mW':>10s}{'% of sign-off':>15s}"]
    for label, level, cells, mw in rows + [("total", 0, total_cells, total_mw)]:
        out.append(f"{'  ' * level + label:58s}{cells:>9,d}{mw:10.3f}{100 * mw / reference_mw:15.1f}")
    return out


def rst_text(label):
    words = []
    for word in label.split(" "):
        match = re.match(r"^(\(?)(.*?)([),]?)$", word)
        if re.search(r"[_\[*]", match.group(2)):
            word = f"{match.group(1)}`{match.group(2)}`{match.group(3)}"
        words.append(word)
    text = " ".join(words)
    return text[0].upper() + text[1:] if text[0].islower() else text


def rst_table(rows, total_cells, total_mw, first_header):
    out = [".. list-table::", "   :header-rows: 1", "", f"   * - {first_header}", "     - Cells", "     - mW"]
    for label, level, cells, mw in rows + [("total", 0, total_cells, total_mw)]:
        text = rst_text(("of them, " if level else "") + label)
        out += [f"   * - {text}", f"     - {cells:,}", f"     - {mw:.2f}"]
    return out


def class_table(rows, netlist, macro_mw, power):
    classes = defaultdict(lambda: [0, 0.0])
    subclasses = defaultdict(lambda: [0, 0.0])
    clock_buffers = []
    macros = defaultdict(int)
    for instance, cell, *_, total in rows:
        kind, sub = classify(instance, cell)
        classes[kind][0] += 1
        classes[kind][1] += total * 1e3
        if sub:
            subclasses[(kind, sub)][0] += 1
            subclasses[(kind, sub)][1] += total * 1e3
        if kind == "clock buffers":
            clock_buffers.append(instance)
        if kind == "macros":
            macros[cell] += 1

    # sign-off's power a macro, on a line of its own
    for cell, count in sorted(macros.items()):
        if cell not in macro_mw:
            fail(f"the sign-off configuration gives no power.macro_mw for {cell}")
        added = (count, count * macro_mw[cell])
        subclasses[("macros", f"{macro_mw[cell]:g} mW a macro added by sign-off")] = list(added)
        classes["macros"][1] += added[1]

    upper = upper_tree(netlist, clock_buffers)
    subclasses[("clock buffers", "upper tree (no flop among its loads)")] = [len(upper),
                                                                            sum(power[name] for name in upper)]

    table = []
    for kind in CLASS_ORDER:
        if kind not in classes:
            continue
        table.append((kind, 0, *classes[kind]))
        subs = sorted((sub for owner, sub in subclasses if owner == kind), key=lambda sub: -subclasses[(kind, sub)][1])
        if kind in ("macros", "flops"):
            subs.sort(key=lambda sub: SUBCLASS_ORDER.index(sub) if sub in SUBCLASS_ORDER else 0)
        table += [(sub, 1, *subclasses[(kind, sub)]) for sub in subs]
    return table, classes


def unit_table(rows, netlist, macro_mw):
    traced = trace_units(netlist, rows)
    units = defaultdict(lambda: [0, 0.0])
    for instance, cell, *_, total in rows:
        unit = unit_of(instance, cell, traced)
        units[unit][0] += 1
        units[unit][1] += total * 1e3 + (macro_mw.get(cell, 0.0) if MACRO_CELL.match(cell) else 0.0)
    return [(unit, 0, *units[unit]) for unit in sorted(units, key=unit_key)], len(traced)


def cone_lines(cone, netlist, power):
    lines = ["", "write data of the hash matrix words",
             f"  {cone['words']:,} word flops draw {cone['words_mw']:.3f} mW",
             f"  {cone['cone_cells']:,} cells in front of their D pins draw {cone['cone_mw']:.3f} mW",
             f"  {cone['only_cells']:,} of them feed only word D pins and draw {cone['only_mw']:.3f} mW",
             f"  {'by class':30s}{'cone':>8s}{'mW':>9s}{'only words':>12s}{'mW':>9s}"]
    kinds = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for instance in cone["cone"]:
        kind, _ = classify(instance, netlist.instances[instance][0])
        only = instance in cone["only"]
        kinds[kind][0] += 1
        kinds[kind][1] += power[instance]
        kinds[kind][2] += only
        kinds[kind][3] += power[instance] if only else 0.0
    for kind, (count, mw, only_count, only_mw) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        lines.append(f"  {kind:30s}{count:8,d}{mw:9.3f}{only_count:12,d}{only_mw:9.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sign-off's power/instances.tsv")
    parser.add_argument("report", help="sign-off's report.json of the same run")
    parser.add_argument("netlist", help="the routed netlist that sign-off timed (layout/final.v)")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the power a macro")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--cone", action="store_true", help="also the matrix words' write-data cone")
    parser.add_argument("--rst", help="class and unit tables as list-tables")
    parser.add_argument("--json", help="figures as JSON")
    args = parser.parse_args()

    try:
        report(args)
    except Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)


def report(args):
    for stale in (args.rst, args.json):
        if stale:
            Path(stale).unlink(missing_ok=True)
    rows = read_table(args.table)
    name, figures = read_figures(args.report)
    macro_mw = read_macro_power(args.config)
    netlist = Netlist(args.netlist)

    # the table and the netlist must be of one layout
    logical = {row[0] for row in rows if not re.match(r"(FILLER|DECAP|TAPCELL)", row[1])}
    missing = sorted(set(netlist.instances) - logical)
    extra = sorted(logical - set(netlist.instances))
    if missing or extra:
        parts = [f"{len(names)} {text}, such as {names[0]}" for names, text in
                 ((missing, "netlist instances are not in the table"), (extra, "table instances not in the netlist"))
                 if names]
        fail(f"{args.table} and {args.netlist} are not of one layout: {'; '.join(parts)}")
    for instance, cell, *_ in rows:
        if instance in netlist.instances and netlist.instances[instance][0] != cell:
            fail(f"{instance} is {cell} in {args.table} and {netlist.instances[instance][0]} in {args.netlist}")

    power = {row[0]: row[5] * 1e3 for row in rows}
    class_rows, classes = class_table(rows, netlist, macro_mw, power)
    unit_rows, traced = unit_table(rows, netlist, macro_mw)
    cells_total = len(rows)
    class_mw = sum(mw for _, mw in classes.values())
    unit_mw = sum(row[3] for row in unit_rows)

    # against sign-off's figures
    sums = {
        "power_mw": ("all classes", class_mw),
        "internal_power_mw": ("table, internal", sum(row[2] for row in rows) * 1e3),
        "switching_power_mw": ("table, switching", sum(row[3] for row in rows) * 1e3),
        "leakage_power_mw": ("table, leakage", sum(row[4] for row in rows) * 1e3),
        "clock_power_mw": ("clock buffers and clock gates", classes["clock buffers"][1] + classes["clock gates"][1]),
        "sequential_power_mw": ("flops", classes["flops"][1]),
        "combinational_power_mw": ("all other classes", sum(mw for kind, (_, mw) in classes.items() if kind not in
                                                            ("macros", "flops", "clock buffers", "clock gates"))),
        "macro_power_mw": ("macros", classes["macros"][1]),
    }
    checks = []
    for key in FIGURES:
        label, here = sums[key]
        difference = round(here - figures[key], 6) + 0.0
        checks.append((key, label, here, figures[key], difference, abs(difference) <= args.tolerance_mw))

    out = [f"power of {name} on sign-off's workload, from {args.table}", ""]
    out += text_table("by class", class_rows, cells_total, class_mw, figures["power_mw"])
    out += ["", f"{traced:,} logic cells without a unit name are given to the one unit whose registers, clock gates "
            "or macros they feed,", "else to the one unit that drives them"]
    out += text_table("by unit", unit_rows, cells_total, unit_mw, figures["power_mw"])
    out += ["", "against sign-off's figures",
            f"{'figure':26s}{'classes':32s}{'here mW':>10s}{'sign-off':>10s}{'diff':>9s}"]
    for key, label, here, there, difference, agrees in checks:
        verdict = "agrees" if agrees else "DIFFERS"
        out.append(f"{key:26s}{label:32s}{here:10.3f}{there:10.3f}{difference:+9.3f}  {verdict}")
    cone = word_cone(netlist, power) if args.cone else None
    if cone:
        out += cone_lines(cone, netlist, power)
    print("\n".join(out))

    failed = [check for check in checks if not check[-1]]
    for key, label, here, there, difference, _ in failed:
        print(f"FAIL: {key}: {label} add up to {here:.3f} mW against sign-off's {there:.3f} mW "
              f"({difference:+.3f}, more than {args.tolerance_mw} mW)")
    if failed:
        sys.exit(1)

    if args.rst:
        text = rst_table(class_rows, cells_total, class_mw, "Class")
        text += [""] + rst_table(unit_rows, cells_total, unit_mw, "Unit")
        Path(args.rst).write_text("\n".join(text) + "\n")
    if args.json:
        result = {
            "name": name,
            "table": args.table,
            "report": args.report,
            "netlist": args.netlist,
            "macro_mw": macro_mw,
            "classes": [{"name": label, "level": level, "cells": cells, "mw": mw}
                        for label, level, cells, mw in class_rows],
            "units": [{"name": unit, "cells": cells, "mw": mw} for unit, _, cells, mw in unit_rows],
            "signoff": [{"figure": key, "here_mw": here, "signoff_mw": there, "agrees": agrees}
                        for key, _, here, there, _, agrees in checks],
        }
        if cone:
            result["cone"] = {key: value for key, value in cone.items() if key not in ("cone", "only")}
        Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    print(f"POWER REPORT PASS {name}: {cells_total:,} cells, {class_mw:.3f} mW, sign-off's "
          f"{figures['power_mw']:.3f} mW within {args.tolerance_mw} mW")


if __name__ == "__main__":
    main()
