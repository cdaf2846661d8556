#!/usr/bin/env python3
"""Holds the placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import Counter

ASPECT = (1.40, 1.60)
UTILIZATION = (44.0, 50.0)
NORTH_SPAN_UM = 150.0
CHANNEL_MIN_UM = 14.0
ROW_COUNTS = (4, 5, 6)
SITE_UM = 0.054
TILE_GAP_UM = (1.5, 3.0)
CLOCK_FROM_MIDDLE_UM = 5.0
SIGNAL_LAYERS = [f"M{i}" for i in range(1, 8)]
MACRO = "fakeregfile_128x64"
# Fill wires are left out of the grid, since fill adds them after the grid is built, and so are a wire's status
# word and the net's connections, which hold no metal. The grid generator's own DRCFILL patches are kept, and the
# router adds no special wiring in this flow.
GRID_NETS = ("VDD", "VSS")
FILL_SHAPES = ("FILLWIRE", "FILLWIREOPC")
WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "SHIELD")
DEF_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
FRAME_SECTIONS = ("VIAS", "COMPONENTS", "SPECIALNETS")
LISTED_DIFFERENCES = 5


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as handle:
        for line in handle:
            include = re.match(r"\s*include\s+(\S+)", line)
            if include:
                root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
                read_settings(include.group(1).replace("$(PROJECT_ROOT)", root), settings)
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Area of every macro in the LEF files, and the names of those of class BLOCK."""
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes, blocks


def resolve_points(tokens):
    """Routing points with every '*' replaced by the coordinate of the point before."""
    resolved = []
    previous = None
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            resolved.append(tokens[index])
            index += 1
            continue
        close = tokens.index(")", index)
        point = tokens[index + 1:close]
        if previous is not None:
            point = [previous[axis] if value == "*" and axis < 2 else value for axis, value in enumerate(point)]
        if "*" in point[:2]:
            raise ValueError(f"a point {' '.join(tokens[index:close + 1])} without one before it")
        previous = point
        resolved += ["("] + point + [")"]
        index = close + 1
    return resolved


def grid_items(tokens):
    """The shapes and vias of one special net, the net's other attributes, and the number of fill shapes."""
    items = set()
    attributes = set()
    fill = 0
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    current = None
    wiring = False

    def finish():
        nonlocal fill
        if current is None:
            return
        if any(word == "SHAPE" and shape in FILL_SHAPES for word, shape in zip(current, current[1:])):
            fill += 1
        elif current[0] == "attribute":
            attributes.add(" ".join(current[1:]))
        else:
            items.add(" ".join(resolve_points(current)))

    while index < len(tokens):
        token = tokens[index]
        keyword = tokens[index + 1] if token == "+" and index + 1 < len(tokens) else None
        if keyword in WIRE_STATUS:
            finish()
            current = [keyword] if keyword == "SHIELD" else []
            wiring = True
            index += 2
        elif keyword in ("SHAPE", "STYLE", "MASK") and current is not None and current[:1] != ["attribute"]:
            current += ["+", keyword]
            index += 2
        elif keyword in ("RECT", "POLYGON", "VIA"):
            finish()
            current = [keyword]
            wiring = False
            index += 2
        elif keyword is not None:
            finish()
            current = ["attribute", keyword]
            wiring = False
            index += 2
        elif token == "NEW" and wiring:
            finish()
            current = []
            index += 1
        elif current is None:
            raise ValueError(f"special net {tokens[1]}: unparsed word {token}")
        else:
            current.append(token)
            index += 1
    finish()
    return items, attributes, fill


def read_frame(path, blocks):
    """Units, die, rows, tracks, via definitions, block instances and the grid of a DEF, read as a stream."""
    frame = {"units": None, "die": None, "rows": Counter(), "tracks": Counter(), "vias": {}, "macros": {},
             "grid": {}, "attributes": {}, "fill": 0, "end": False}
    section = None
    statement = []

    def take(words):
        first = words[0]
        if section is None:
            if first == "UNITS":
                frame["units"] = int(words[3])
            elif first == "DIEAREA":
                frame["die"] = " ".join(words[1:])
            elif first == "ROW":
                frame["rows"][" ".join(words[1:])] += 1
            elif first == "TRACKS":
                frame["tracks"][" ".join(words[1:])] += 1
            return
        if first != "-" or len(words) < 3:
            raise ValueError(f"unparsed statement in {section}: {' '.join(words[:8])}")
        if section == "VIAS":
            frame["vias"][words[1]] = " ".join(words[2:])
        elif section == "COMPONENTS" and words[2] in blocks:
            status, location, halo = None, None, ""
            for index, word in enumerate(words[:-1]):
                if words[index - 1] != "+":
                    continue
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                elif word == "UNPLACED":
                    status = word
                elif word == "HALO":
                    end = words.index("+", index) if "+" in words[index:] else len(words)
                    halo = " ".join(words[index + 1:end])
            frame["macros"][words[1].replace("\\", "")] = (words[2], status, location, halo)
        elif section == "SPECIALNETS" and words[1] in GRID_NETS:
            items, attributes, fill = grid_items(words)
            frame["grid"][words[1]] = items
            frame["attributes"][words[1]] = attributes
            frame["fill"] += fill

    try:
        with open(path) as handle:
            for line in handle:
                if section and section not in FRAME_SECTIONS:
                    if line.startswith("END ") and line.split()[1:2] == [section]:
                        section = None
                    continue
                words = line.split()
                if not words:
                    continue
                if not statement:
                    if section is None and words[0] in DEF_SECTIONS:
                        section = words[0]
                        continue
                    if words[0] == "END":
                        if words[1:2] == ["DESIGN"] and section is None:
                            frame["end"] = True
                            break
                        if words[1:2] != [section]:
                            raise ValueError(f"unexpected {' '.join(words)} in {section or 'the header'}")
                        section = None
                        continue
                if ";" not in words:
                    statement += words
                    continue
                for word in words:
                    if word == ";":
                        try:
                            if statement:
                                take(statement)
                        except (IndexError, ValueError):
                            raise ValueError(f"unparsed statement {' '.join(statement[:8])}") from None
                        statement = []
                    else:
                        statement.append(word)
        if statement or section or not frame["end"]:
            raise ValueError(f"ends inside {section or 'a statement'}, before END DESIGN")
    except ValueError as error:
        raise ValueError(f"{path}: {error}") from None
    return frame


def compare_frames(frame, reference, path, reference_path):
    findings = []

    def listed(label, differences):
        findings.extend(differences[:LISTED_DIFFERENCES])
        if len(differences) > LISTED_DIFFERENCES:
            findings.append(f"{label}: {len(differences)} differences in all, the first {LISTED_DIFFERENCES} above")

    # things the comparison cannot do without
    if frame["units"] != reference["units"]:
        findings.append(f"{path} has {frame['units']} units a micron, the reference {reference['units']}")
        return findings
    for net in GRID_NETS:
        if not reference["grid"].get(net):
            findings.append(f"the reference {reference_path} has no grid wiring of {net}")
    if not reference["macros"]:
        findings.append(f"the reference {reference_path} has no block instance")
    if findings:
        return findings

    # outline
    units = frame["units"]
    if frame["die"] != reference["die"]:
        findings.append(f"die area {frame['die']}, the reference's is {reference['die']}")

    # macro places
    def place(record):
        master, status, location, halo = record
        where = f" at ( {location[0] / units:.3f} {location[1] / units:.3f} ) {location[2]}" if location else ""
        return f"{master} {status}{where}" + (f" halo {halo}" if halo else "")

    differences = []
    for name in sorted(set(frame["macros"]) | set(reference["macros"])):
        record, expected = frame["macros"].get(name), reference["macros"].get(name)
        if expected is None:
            differences.append(f"macro {name} ({place(record)}) is not in the reference")
        elif record is None:
            differences.append(f"macro {name} ({place(expected)}) of the reference is missing")
        elif record != expected:
            differences.append(f"macro {name} is {place(record)}, the reference's is {place(expected)}")
        elif record[1] != "FIXED":
            differences.append(f"macro {name} is {record[1]}, not FIXED")
    listed("macros", differences)

    # grid wiring and the vias that it uses
    for net in GRID_NETS:
        shapes, expected = frame["grid"].get(net, set()), reference["grid"][net]
        differences = [f"grid {net}: {item} is not in the reference" for item in sorted(shapes - expected)]
        differences += [f"grid {net}: the reference's {item} is missing" for item in sorted(expected - shapes)]
        if frame["attributes"].get(net) != reference["attributes"].get(net):
            differences.append(f"grid {net}: attributes {sorted(frame['attributes'].get(net, []))}, "
                               f"the reference's {sorted(reference['attributes'][net])}")
        listed(f"grid {net}", differences)
    words = {word for net in GRID_NETS for item in frame["grid"].get(net, set()) | reference["grid"][net]
             for word in item.split()}
    differences = []
    for via in sorted(words & (set(frame["vias"]) | set(reference["vias"]))):
        if via not in frame["vias"]:
            differences.append(f"grid via {via} of the reference is not defined")
        elif via not in reference["vias"]:
            differences.append(f"grid via {via} is not defined in the reference")
        elif frame["vias"][via] != reference["vias"][via]:
            differences.append(f"grid via {via} is {frame['vias'][via]}, the reference's {reference['vias'][via]}")
    listed("grid vias", differences)

    # rows and tracks
    for label, key in (("row", "rows"), ("tracks", "tracks")):
        extra = frame[key] - reference[key]
        missing = reference[key] - frame[key]
        differences = [f"{label} {line} is not in the reference" for line in sorted(extra)]
        differences += [f"the reference's {label} {line} is missing" for line in sorted(missing)]
        listed(key, differences)
    return findings


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "regions": {}}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4), place.group(1)) if place else None
        design["components"][match.group(1).replace("\\", "")] = (match.group(2), location)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for chunk in section.split("\n    - ")[1:]:
        name = chunk.split()[0]
        layer = re.search(r"\+ LAYER (\w+)", chunk)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", chunk)
        if "+ SPECIAL" in chunk:
            continue
        design["pins"][name.replace("\\", "")] = (layer.group(1) if layer else None,
                                                 (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if regions:
        for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*?);", regions.group(1), re.S):
            box = [int(v) / units for v in match.groups()[1:5]]
            design["regions"][match.group(1)] = (box, "FENCE" in match.group(6))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for match in re.finditer(r"^    - (\S+)(.*?);", section, re.M | re.S):
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    design["nets"] = nets
    return design


def scan_enable_pins(design):
    """SE pins reached from the scan_en port through buffers and pairs of inverters, by polarity, and their cells."""
    output_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin == "Y":
                output_net[inst] = net
    reached = {True: 0, False: 0}
    cells = set()
    pending = [("scan_en", True)]
    seen = set()
    while pending:
        net, upright = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            master = design["components"].get(inst, ("",))[0]
            if pin == "SE":
                reached[upright] += 1
                cells.add(inst)
            elif pin == "A" and master.startswith(("BUF", "HB")) and inst in output_net:
                pending.append((output_net[inst], upright))
            elif pin == "A" and master.startswith("INV") and inst in output_net:
                pending.append((output_net[inst], not upright))
    return reached, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for areas")
    parser.add_argument("--reference", help="DEF whose outline, macro places, grid, rows and tracks this one must keep")
    args = parser.parse_args()

    findings = []
    settings = read_settings(args.settings)
    sizes, blocks = read_lef(args.lef)
    design = read_def(args.def_file)

    def check(condition, text):
        if not condition:
            findings.append(text)

    # routing layers
    check(settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')} is no signal layer")
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        check(settings.get(name) in SIGNAL_LAYERS, f"{name} {settings.get(name)} is no signal layer")

    # outline and utilization
    core = [float(v) for v in settings["CORE_AREA"].split()]
    die = [float(v) for v in settings["DIE_AREA"].split()]
    check(all(abs(a - b) < 0.001 for a, b in zip(die, design["die"])), f"die {design['die']} differs from DIE_AREA {die}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    check(ASPECT[0] <= aspect <= ASPECT[1], f"core aspect {aspect:.3f} outside {ASPECT}")
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master, _ in design["components"].values():
        if master not in sizes:
            missing.add(master)
        elif master == MACRO:
            macro_area += sizes[master]
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += sizes[master]
    check(not missing, f"no LEF size for {sorted(missing)}")
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1], f"utilization {utilization:.1f}% outside {UTILIZATION}")

    # macros: tiles along the south edge, rows west to east, pin edges facing the channel
    tiles = {}
    for name, (master, location) in design["components"].items():
        if master != MACRO:
            continue
        match = re.match(r"g_row\[(\d+)\]\.u_row\.g_bank\[(\d)\]\.u_bank\.u_macro$", name)
        if not match or location is None:
            findings.append(f"macro {name} is not a placed row bank")
            continue
        row, bank = int(match.group(1)), int(match.group(2))
        x, y, orientation, status = location
        tiles.setdefault(row, {})[bank] = (x, y, orientation)
        check(status == "FIXED", f"macro {name} is {status}")
        check(orientation == ("FN" if bank < 2 else "N"), f"macro {name} is {orientation}, the {'west' if bank < 2 else 'east'} column is {'MY' if bank < 2 else 'R0'}")
        if bank % 2 == 0:
            check(abs(y - core[1]) < 0.001, f"macro {name} is not flush with the core's south edge")
    rows = {int(match.group(1)) for match in (re.match(r"g_row\[(\d+)\]\.", name) for name in design["components"]) if match}
    check(len(rows) in ROW_COUNTS and rows == set(range(len(rows))), f"the netlist has rows {sorted(rows)}")
    # the widest channel with which the tile row, its gaps and the end halos fit the core
    macro_width = 8.36
    tile_gap = float(settings.get("TILE_GAP_WIDTH", "nan"))
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    channel_max = (width - 2 * halo_x - (len(rows) - 1) * tile_gap) / max(len(rows), 1) - 2 * macro_width
    channel_setting = float(settings.get("TILE_CHANNEL_WIDTH", "nan"))
    check(CHANNEL_MIN_UM <= channel_setting <= channel_max,
          f"TILE_CHANNEL_WIDTH {channel_setting} outside {CHANNEL_MIN_UM} to {channel_max:.2f} um")
    previous_right = None
    for row in sorted(tiles):
        banks = tiles[row]
        if sorted(banks) != [0, 1, 2, 3]:
            findings.append(f"row {row} has banks {sorted(banks)}")
            continue
        channel = banks[2][0] - (banks[0][0] + macro_width)
        check(abs(channel - channel_setting) <= SITE_UM, f"row {row} channel {channel:.3f} um, not the {channel_setting} um set")
        check(banks[0][0] == banks[1][0] and banks[2][0] == banks[3][0], f"row {row} columns are not aligned")
        if previous_right is not None:
            gap = banks[0][0] - previous_right
            check(TILE_GAP_UM[0] <= gap <= TILE_GAP_UM[1], f"gap {gap:.2f} um before row {row} outside {TILE_GAP_UM}")
        previous_right = banks[2][0] + macro_width
    check(sorted(tiles) == sorted(rows), f"tiles for rows {sorted(tiles)}, the netlist has rows {sorted(rows)}")

    # keep-outs: no row under a macro or its halo, and each channel fenced for its row
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    for row in tiles:
        for bank, (x, y, _) in tiles[row].items():
            for row_x0, row_y, row_x1 in design["rows"]:
                if row_x0 < x + macro_width + halo_x - 0.001 and row_x1 > x - halo_x + 0.001 and y - halo_y - 0.26 < row_y < y + 33.6 + halo_y - 0.001:
                    findings.append(f"a row at y {row_y} reaches into the keep-out of row {row} bank {bank}")
                    break
        if f"hash_{row}" not in design["regions"]:
            findings.append(f"row {row} has no hash band")
        region = design["regions"].get(f"row_{row}")
        if region is None or not region[1]:
            findings.append(f"row {row} has no fence over its channel")
        elif tiles[row].get(0) and tiles[row].get(2):
            box = region[0]
            check(abs(box[0] - (tiles[row][0][0] + macro_width)) < 0.01 and abs(box[2] - tiles[row][2][0]) < 0.01,
                  f"fence row_{row} {box} does not cover its channel")

    # pins
    north_span = float(settings.get("NORTH_PIN_SPAN", NORTH_SPAN_UM))
    die_width, die_height = design["die"][2], design["die"][3]
    north = []
    for name, (layer, place) in design["pins"].items():
        if place is None:
            findings.append(f"pin {name} is not placed")
            continue
        check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}, above M7")
        x, y = place
        if name.startswith(("ing_", "egr_")):
            check(abs(y - die_height) < 0.5, f"pin {name} is not on the north edge")
            check(abs(x - die_width / 2) <= north_span / 2 + 0.5, f"pin {name} lies outside the middle {north_span} um")
            north.append((x, name))
        else:
            check(x < 0.5, f"pin {name} is not on the west edge")
            if name in ("core_clk", "ref_clk"):
                check(abs(y - die_height / 2) <= CLOCK_FROM_MIDDLE_UM, f"clock pin {name} is {y - die_height / 2:+.1f} um from mid-height")
    order = [name for _, name in sorted(north)]
    check(order[:2] == ["ing_valid", "egr_valid"], f"north pins begin with {order[:2]}, not the valid bits")
    for bit in range(16):
        ingress, egress = f"ing_handle[{bit}]", f"egr_handle[{bit}]"
        if ingress in order and egress in order:
            check(abs(order.index(ingress) - order.index(egress)) == 1, f"{ingress} is not beside {egress}")
    for a, b in zip(order, order[1:]):
        if a.startswith("ing_key") and b.startswith("ing_key"):
            check(int(a[8:-1]) < int(b[8:-1]), f"ing_key bits out of order at {a}, {b}")

    # scan: every plain register swapped, each scan flop on scan_en
    scan_flops = sum(1 for name, (master, _) in design["components"].items() if master.startswith("SDFH") and not name.startswith("spare_"))
    plain_flops = [name for name, (master, _) in design["components"].items() if master.startswith("DFFHQN")]
    check(not plain_flops, f"{len(plain_flops)} flops without scan, such as {plain_flops[:3]}")
    clock_gates = sum(1 for master, _ in design["components"].values() if master.startswith("ICG"))
    # a spare flop that a metal-only revision took keeps its name and is on scan_en too
    reached, enabled = scan_enable_pins(design)
    used_spares = sum(1 for name, (master, _) in design["components"].items()
                      if master.startswith("SDFH") and name.startswith("spare_") and name in enabled)
    check(reached[True] == scan_flops + used_spares + clock_gates and reached[False] == 0,
          f"scan_en reaches {reached[True]} of {scan_flops} scan flops, {used_spares} spare flops in use and "
          f"{clock_gates} clock gates, and {reached[False]} inverted")

    print(f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, utilization {utilization:.2f}% "
          f"(cells {cell_area:.1f} um2, macros {macro_area:.1f} um2), {scan_flops} scan flops, {len(north)} north pins")

    # the reference's outline, macro places, grid, rows and tracks
    if args.reference:
        try:
            frame = read_frame(args.def_file, blocks)
            reference = read_frame(args.reference, blocks)
        except (OSError, ValueError) as error:
            findings.append(f"reference comparison: {error}")
        else:
            findings += compare_frames(frame, reference, args.def_file, args.reference)
            print(f"reference {args.reference}: {len(reference['macros'])} macros, grid of "
                  + " and ".join(f"{len(reference['grid'].get(net, ()))} {net}" for net in GRID_NETS)
                  + f" shapes and vias, {sum(reference['rows'].values())} rows, {sum(reference['tracks'].values())} "
                  f"tracks, die {reference['die']}, fill shapes left out {frame['fill']} here and {reference['fill']} in the reference")
    for text in findings:
        print(f"FAIL: {text}")
    print("FLOORPLAN CHECK FAIL" if findings else "FLOORPLAN CHECK PASS")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
