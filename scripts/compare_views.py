#!/usr/bin/env python3
"""Compare the worst port slacks of a block's Liberty view with those of its flat timing, or write the wrapper
netlist under which the view is timed."""
import argparse
import re
import sys

PORT_LINE = re.compile(r"PORT (\S+) (in|out) setup (\S+) hold (\S+)$")
COUNT_LINE = re.compile(r"PORTS (\d+)$")
VALUE = re.compile(r"-?\d+\.\d+$|none$|clock$")
CHECKS = ("setup", "hold")


def liberty_ports(path):
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)
    if not cell:
        raise SystemExit(f"FAIL: no cell in {path}")
    ports = {}
    for name, direction in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        base, _, index = name.partition("[")
        bits = ports.setdefault(base, (direction, set()))[1]
        if index:
            bits.add(int(index.rstrip("]")))
    return cell.group(1), ports


def write_wrapper(args):
    cell, ports = liberty_ports(args.liberty)
    if not ports:
        raise SystemExit(f"FAIL: no signal pin in {args.liberty}")
    declarations = []
    for name, (direction, bits) in sorted(ports.items()):
        if bits and bits != set(range(max(bits) + 1)):
            raise SystemExit(f"FAIL: bus {name} of {args.liberty} has gaps")
        width = f" [{max(bits)}:0]" if bits else ""
        declarations.append(f"  {direction}{width} {name};")
    names = sorted(ports)
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(args.output, "w") as out:
        out.write(f"// written by scripts/compare_views.py from {args.liberty}\n")
        out.write(f"module {args.top} ({', '.join(names)});\n")
        out.write("\n".join(declarations) + "\n")
        out.write(f"  {cell} u_block (\n    {connections});\n")
        out.write("endmodule\n")


def read_report(path, label, fail):
    """{port: (direction, {check: value})}, or None where the report can't be used."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{label} report {path} can't be read ({error.strerror})")
        return None
    ports = {}
    count = None
    for number, line in enumerate(lines, 1):
        port = PORT_LINE.match(line)
        total = COUNT_LINE.match(line)
        if port and count is None and all(VALUE.match(value) for value in port.group(3, 4)):
            name, direction, setup, hold = port.groups()
            if name in ports:
                fail(f"{label} report line {number} repeats port {name}")
            ports[name] = (direction, {"setup": setup, "hold": hold})
        elif total and count is None:
            count = int(total.group(1))
        else:
            fail(f"{label} report line {number} can't be parsed: {line!r}")
            return None
    if count is None:
        fail(f"{label} report ends without its port count, so its run did not finish")
        return None
    if count != len(ports):
        fail(f"{label} report counts {count} ports and lists {len(ports)}")
        return None
    return ports


def compare(args):
    corner = args.corner
    failures = []

    def fail(text):
        failures.append(text)

    flat = read_report(args.flat, "flat", fail)
    model = read_report(args.model, "model", fail)
    if flat is None or model is None:
        for text in failures:
            print(f"FAIL: {corner}: {text}")
        print(f"CHECK FAIL {corner}")
        return 1

    untimed = set()
    for entry in args.untimed:
        port, _, check = entry.partition(":")
        for name in CHECKS if not check else (check,):
            untimed.add((port, name))

    for name in sorted(set(flat) - set(model)):
        fail(f"port {name} is in the flat report and missing in the model report")
    for name in sorted(set(model) - set(flat)):
        fail(f"port {name} is in the model report and missing in the flat report")

    differences = []
    rows = []
    unconstrained = []
    for name in sorted(set(flat) & set(model)):
        flat_direction, flat_values = flat[name]
        model_direction, model_values = model[name]
        if flat_direction != model_direction:
            fail(f"port {name} is an {flat_direction}put in flat timing and an {model_direction}put in the model")
            continue
        row = [name, flat_direction]
        for check in CHECKS:
            flat_value = flat_values[check]
            model_value = model_values[check]
            row += [flat_value, model_value, ""]
            if flat_value == model_value == "clock":
                continue
            if flat_value == model_value == "none":
                if (name, check) in untimed:
                    unconstrained.append(f"{name} {check}")
                else:
                    fail(f"no {check} check at {name} in either run")
                continue
            if "none" in (flat_value, model_value) or "clock" in (flat_value, model_value):
                fail(f"{check} at {name} is {flat_value} in flat timing and {model_value} in the model")
                continue
            difference = float(model_value) - float(flat_value)
            row[-1] = f"{difference:.2f}"
            differences.append((abs(difference), difference, check, name, float(flat_value), float(model_value)))
        rows.append(row)

    over = sorted((entry for entry in differences if entry[0] > args.tolerance), reverse=True)
    for _, difference, check, name, flat_value, model_value in over[:10]:
        fail(f"{check} at {name} differs by {difference:+.2f} ps (flat {flat_value:.2f}, model {model_value:.2f}), "
             f"over the tolerance of {args.tolerance} ps")
    if len(over) > 10:
        fail(f"{len(over)} differences over the tolerance in all")

    if args.table:
        with open(args.table, "w") as out:
            out.write("port,direction,setup_flat,setup_model,setup_difference,hold_flat,hold_model,hold_difference\n")
            for row in rows:
                out.write(",".join(row) + "\n")

    for check in CHECKS:
        found = [entry for entry in differences if entry[2] == check]
        if not found:
            fail(f"no port has a {check} check")
            continue
        largest = max(found)
        worst_flat = min(found, key=lambda entry: entry[4])
        worst_model = min(found, key=lambda entry: entry[5])
        print(f"COMPARE {corner} {check}: {len(found)} ports, largest difference {largest[1]:+.2f} ps at {largest[3]} "
              f"(flat {largest[4]:.2f}, model {largest[5]:.2f}); worst slack flat {worst_flat[4]:.2f} at "
              f"{worst_flat[3]}, model {worst_model[5]:.2f} at {worst_model[3]}")
    if unconstrained:
        print(f"COMPARE {corner} untimed in both: {', '.join(unconstrained)}")
    for text in failures:
        print(f"FAIL: {corner}: {text}")
    print(f"CHECK {'FAIL' if failures else 'PASS'} {corner}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a netlist that instantiates the view's cell")
    wrapper.add_argument("liberty")
    wrapper.add_argument("output")
    wrapper.add_argument("--top", default="astern_cms_wrapper")
    check = commands.add_parser("compare", help="compare the port reports of flat timing and of the view")
    check.add_argument("--corner", required=True)
    check.add_argument("--flat", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--tolerance", type=float, required=True, help="ps")
    check.add_argument("--untimed", action="append", default=[],
                       help="PORT or PORT:CHECK that may have no check in either run")
    check.add_argument("--table", help="CSV of every port's slacks and differences")
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
