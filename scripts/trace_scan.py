#!/usr/bin/env python3
"""Traces the scan chains of a netlist for the shift bench and writes the models of the cells it uses."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT_FILES = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")


def read_kit(folder):
    """Module and primitive text of the kit's RVT models, with each module's output pins."""
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = (folder / name).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            block = match.group(0)
            ports = set(re.findall(r"\w+", block[:block.index(";")])[2:])
            outputs = set()
            for declaration in re.findall(r"^\s*output\s+([^;]*);", block, re.M):
                outputs.update(pin.strip() for pin in declaration.split(","))
            modules[match.group(1)] = (block, ports, outputs)
    return modules, primitives


def read_netlist(path):
    """Instances, assignments and bus widths, and every statement that is none of these or a declaration."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    instances = {}
    assigns = {}
    widths = {}
    unread = []
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^(input|output)\s+\[(\d+):(\d+)\]\s+(\w+)$", statement)
        if match:
            widths[match.group(4)] = (match.group(1), int(match.group(2)) - int(match.group(3)) + 1)
            continue
        if re.match(r"^((module|input|output|wire)\s|endmodule$|$)", statement):
            continue
        match = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if match:
            assigns[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            unread.append(statement)
            continue
        connections = re.findall(r"\.(\w+)\(\s*(\\\S+|[^(){}\s]*)\s*\)", match.group(3))
        buses = re.findall(r"\.\w+\(\s*\{", match.group(3))
        if len(connections) + len(buses) != len(re.findall(r"\.\w+\(", match.group(3))):
            unread.append(statement)
        pins = {pin: net.lstrip("\\") for pin, net in connections}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances, assigns, widths, unread


def kit_name(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def write_cells(path, instances, modules, primitives, model_paths):
    """Writes the models of the cells in use, each Vt a renamed copy of the RVT cell, unless a cell has no model.
    Returns the cells in use, those that have a model of their own, and those that have none."""
    own_models = set()
    for model in model_paths:
        own_models.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    masters = sorted({cell for cell, _ in instances.values()})
    missing = [cell for cell in masters if kit_name(cell) not in modules and cell not in own_models]
    if missing:
        return masters, own_models, missing

    with open(path, "w") as out:
        for text in primitives.values():
            out.write(text + "\n\n")
        for cell in masters:
            if cell not in own_models:
                out.write(re.sub(r"^module\s+\w+", f"module {cell}", modules[kit_name(cell)][0], count=1) + "\n\n")
    return masters, own_models, missing


def cell_arguments():
    """Arguments for the netlist, the kit, the macros' own models and the cell models that are written."""
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, type=Path, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="a model of a macro, read by the simulator")
    parser.add_argument("--cells", required=True, help="models of the netlist's cells, written")
    return parser


def main():
    parser = cell_arguments()
    parser.add_argument("--chains", required=True, help="plusargs of the traced chains, written")
    args = parser.parse_args()

    Path(args.chains).unlink(missing_ok=True)
    modules, primitives = read_kit(args.kit)
    instances, assigns, widths, unread = read_netlist(args.netlist)
    if unread:
        print(f"FAIL: {len(unread)} statements of the netlist not understood, the first: {' '.join(unread[0].split())[:160]}")
        return 1

    _, own_models, missing = write_cells(args.cells, instances, modules, primitives, args.model)
    if missing:
        print(f"FAIL: no simulation model for {', '.join(missing)}")
        return 1

    def outputs(cell):
        if cell in own_models:
            return set()
        return modules[kit_name(cell)][2]

    def is_scan_flop(cell):
        return cell not in own_models and {"SI", "SE", "CLK"} <= modules[kit_name(cell)][1]

    driver = {}
    for name, (cell, pins) in instances.items():
        for pin in outputs(cell) & pins.keys():
            driver[pins[pin]] = (name, pin)

    def source(net):
        """The driver behind assignments, buffers and inverters, and the number of inversions on the way."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in assigns:
                net = assigns[net]
                continue
            if net not in driver:
                return net, None, inversions
            name, pin = driver[net]
            cell = instances[name][0]
            if PASS_CELL.match(cell) and pin == "Y":
                inversions += bool(INVERTING_CELL.match(cell))
                net = instances[name][1].get("A", "")
            elif cell.startswith("ICG") and pin == "GCLK":
                net = instances[name][1].get("CLK", "")
            else:
                return net, (name, pin), inversions
        return net, None, inversions

    width = widths.get("scan_in", ("input", 0))[1]
    if width == 0 or widths.get("scan_out") != ("output", width):
        print("FAIL: the netlist has no scan_in and scan_out buses of one width")
        return 1

    failures = []
    on_chain = {}
    plusargs = [f"+chains={width}"]
    print(f"{'chain':<6} {'clock':<10} {'flops':>6} {'inversions':>11}")
    for index in range(width):
        chain = []
        inversions = 0
        net = f"scan_out[{index}]"
        broken = None
        while True:
            net, drive, passed = source(net)
            inversions += passed
            if drive is None:
                if net != f"scan_in[{index}]":
                    broken = f"reaches {net or 'an open input'}, which has no driver, not scan_in[{index}]"
                break
            name, pin = drive
            cell = instances[name][0]
            if not is_scan_flop(cell):
                broken = f"reaches {name} ({cell}, pin {pin}), which is no scan flop"
                break
            if name in on_chain:
                broken = f"reaches {name} a second time" if on_chain[name] == index else \
                    f"reaches {name}, which is on chain {on_chain[name]}"
                break
            on_chain[name] = index
            chain.append(name)
            inversions += pin == "QN"
            net = instances[name][1].get("SI", "")
        if broken:
            failures.append(f"chain {index} cannot be traced: after {len(chain)} flops back from scan_out[{index}] "
                            f"it {broken}")
            print(f"{index:<6} {'-':<10} {'-':>6} {'-':>11}")
            continue

        # every flop shifts on scan_en and on one clock edge of one port
        clocks = defaultdict(int)
        for name in chain:
            pins = instances[name][1]
            root, drive, enable_inversions = source(pins.get("SE", ""))
            if drive is not None or root != "scan_en" or enable_inversions % 2:
                failures.append(f"chain {index}: SE of {name} is not scan_en")
            root, drive, clock_inversions = source(pins.get("CLK", ""))
            clocks[(drive[0] if drive else root, clock_inversions % 2)] += 1
        if len(clocks) != 1:
            listed = ", ".join(f"{count} on {'inverted ' * inverted}{root}" for (root, inverted), count in clocks.items())
            failures.append(f"chain {index} mixes clocks: {listed}")
        clock, inverted = next(iter(clocks))
        if clock not in ("core_clk", "ref_clk") or inverted:
            failures.append(f"chain {index} shifts on {'the falling edge of ' * inverted}{clock}")
        print(f"{index:<6} {clock:<10} {len(chain):>6} {inversions:>11}")
        plusargs += [f"+length{index}={len(chain)}", f"+invert{index}={inversions % 2}", f"+clock{index}={clock}"]

    # A flop off the chains must not take SI from another flop, since that is a piece of chain that no scan_in
    # reaches. The first stage of a synchronizer has SI on its D net, and spares have it tied.
    scan_flops = [name for name, (cell, _) in instances.items() if is_scan_flop(cell)]
    off_chain = sorted(name for name in scan_flops if name not in on_chain)
    for name in off_chain:
        pins = instances[name][1]
        _, drive, _ = source(pins.get("SI", ""))
        if drive and is_scan_flop(instances[drive[0]][0]) and pins.get("SI") != pins.get("D"):
            failures.append(f"{name} is stitched behind {drive[0]} but on no chain")
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops on the chains, {len(off_chain)} on none: "
          f"{', '.join(off_chain[:4]) or 'none'}{' ...' if len(off_chain) > 4 else ''}")
    plain_flops = sorted(name for name, (cell, _) in instances.items() if cell not in own_models and
                         not is_scan_flop(cell) and "CLK" in modules[kit_name(cell)][1] and outputs(cell) & {"Q", "QN"})
    print(f"{len(plain_flops)} flops without scan: {', '.join(plain_flops[:4]) or 'none'}"
          f"{' ...' if len(plain_flops) > 4 else ''}")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more findings")
    if failures:
        return 1
    Path(args.chains).write_text("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
