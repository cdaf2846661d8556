#!/usr/bin/env python3
"""Draws the global route's usage of each gcell over the placed outline, macros and regions as a PNG."""
import argparse
import sys

# bins of the wire share of a gcell's free tracks, with their fill colour
BINS = [
    (0.2, "under 20%", 0xffffcc),
    (0.4, "20 to 40%", 0xffeda0),
    (0.6, "40 to 60%", 0xfed976),
    (0.7, "60 to 70%", 0xfeb24c),
    (0.8, "70 to 80%", 0xfd8d3c),
    (0.9, "80 to 90%", 0xf03b20),
    (1.0, "90 to 100%", 0xbd0026),
    (float("inf"), "over 100%", 0x54278f),
]
NO_TRACKS = ("no free track", 0xbdbdbd)
MACRO_COLOR = 0x1f4e9c
FENCE_COLOR = 0x1a9641
BAND_COLOR = 0x0570b0
TEXT_COLOR = 0x000000
HOT_SPOTS = 5
HOT_SPOT_SPACING = 8
# The grid counts tracks by gcell and the router's table by gcell edge, and the route without nets blocks a few
# more M4 tracks at macro pins, so their sums differ by a few percent.
ROUTER_TOLERANCE = 0.05
WIDTH_PIXELS = 2000


class InputError(Exception):
    pass


def integers(fields, where):
    try:
        return [int(field) for field in fields]
    except ValueError:
        bad = next(field for field in fields if not field.lstrip("-").isdigit())
        raise InputError(f"{where}: '{bad}' is not a whole number") from None


def parse(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None

    data = {"macros": [], "regions": [], "layers": {}, "router": {}, "capacity": {}, "usage": {}, "blocked": {}}
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        fields = line.split()
        if ended:
            raise InputError(f"{where}: text after 'end'")
        if not fields:
            raise InputError(f"{where}: empty line")
        kind, values = fields[0], fields[1:]
        if kind == "units" and len(values) == 1:
            data["units"] = integers(values, where)[0]
        elif kind in ("die", "core") and len(values) == 4:
            data[kind] = integers(values, where)
        elif kind == "macro" and len(values) == 5:
            data["macros"].append((values[0], integers(values[1:], where)))
        elif kind == "region" and len(values) == 6 and values[1] in ("exclusive", "inclusive", "suggested"):
            data["regions"].append((values[0], values[1], integers(values[2:], where)))
        elif kind == "router" and len(values) == 4:
            try:
                data["router"][values[0]] = (int(values[1]), int(values[2]), float(values[3]))
            except ValueError:
                raise InputError(f"{where}: expected a layer, two whole numbers and a share") from None
        elif kind in ("columns", "rows") and values:
            data[kind] = integers(values, where)
        elif kind == "layer" and len(values) == 2 and values[1] in ("horizontal", "vertical"):
            data["layers"][values[0]] = values[1]
        elif kind in ("capacity", "usage", "blocked") and len(values) > 2:
            name = values[0]
            row = integers(values[1:2], where)[0]
            if name not in data["layers"]:
                raise InputError(f"{where}: {kind} of layer {name}, which no 'layer' line names")
            if row in data[kind].setdefault(name, {}):
                raise InputError(f"{where}: second {kind} line for {name} row {row}")
            data[kind][name][row] = integers(values[2:], where)
        elif kind == "end" and not values:
            ended = True
        else:
            raise InputError(f"{where}: cannot read '{line[:80]}'")

    for key in ("units", "die", "core", "columns", "rows"):
        if key not in data:
            raise InputError(f"{path}: no '{key}' line")
    if not data["layers"]:
        raise InputError(f"{path}: no 'layer' line")
    if not ended:
        raise InputError(f"{path}: no 'end' line, so the file is cut short")
    columns, rows = len(data["columns"]), len(data["rows"])
    for kind in ("capacity", "usage", "blocked"):
        for name in data["layers"]:
            grid = data[kind].get(name, {})
            if sorted(grid) != list(range(rows)):
                raise InputError(f"{path}: {kind} of {name} has {len(grid)} of {rows} rows")
            for row, values in grid.items():
                if len(values) != columns:
                    raise InputError(f"{path}: {kind} of {name} row {row} has {len(values)} of {columns} gcells")
    for name in data["layers"]:
        if name not in data["router"]:
            raise InputError(f"{path}: no 'router' line for {name}")
    return data


def gcell_edges(starts, end):
    return list(zip(starts, starts[1:] + [end]))


def analyse(data):
    columns, rows = len(data["columns"]), len(data["rows"])
    totals = {name: [0, 0] for name in data["layers"]}
    shares = [[None] * columns for _ in range(rows)]
    details = {}
    for y in range(rows):
        for x in range(columns):
            sums = {"horizontal": [0, 0], "vertical": [0, 0]}
            layers = {}
            for name, direction in data["layers"].items():
                blocked = data["blocked"][name][y][x]
                free = max(data["capacity"][name][y][x] - blocked, 0)
                # usage under the blocked count, seen only at macro pins, counts as no wire
                wires = max(data["usage"][name][y][x] - blocked, 0)
                totals[name][0] += free
                totals[name][1] += wires
                sums[direction][0] += free
                sums[direction][1] += wires
                if free:
                    layers[name] = (wires / free, wires, free)
            by_direction = {direction: wires / free for direction, (free, wires) in sums.items() if free}
            if by_direction:
                shares[y][x] = max(by_direction.values())
                details[(x, y)] = (by_direction, layers)
    return shares, details, totals


def hot_spots(shares, details):
    ranked = sorted(((share, x, y) for y, row in enumerate(shares) for x, share in enumerate(row) if share is not None),
                    reverse=True)
    picked = []
    for share, x, y in ranked:
        if all(max(abs(x - px), abs(y - py)) >= HOT_SPOT_SPACING for _, px, py in picked):
            picked.append((share, x, y))
            if len(picked) == HOT_SPOTS:
                break
    return picked


def compare_router(data, totals):
    problems = []
    for name, (free, wires) in totals.items():
        resource, demand, _ = data["router"][name]
        for label, ours, theirs in (("free tracks", free, resource), ("wire tracks", wires, demand)):
            if abs(ours - theirs) > ROUTER_TOLERANCE * max(theirs, 1):
                problems.append(f"{name} {label}: {ours} on the grid against {theirs} in the router's table")
    return problems


def report(data, totals, spots, details, centres):
    lines = ["layer  direction   free tracks  wire tracks  share  router"]
    for name, direction in data["layers"].items():
        free, wires = totals[name]
        share = 100.0 * wires / free if free else 0.0
        lines.append(f"{name:5}  {direction:10}  {free:11,}  {wires:11,}  {share:4.1f}%  {data['router'][name][2]:5.2f}%")
    lines.append("")
    lines.append("crowded gcells, worst first")
    lines.append("   centre (um)   share  by direction  fullest layer")
    for rank, ((share, x, y), (centre_x, centre_y)) in enumerate(zip(spots, centres), 1):
        by_direction, layers = details[(x, y)]
        name, (_, wires, free) = max(layers.items(), key=lambda item: (item[1][0], item[1][1]))
        shares = "  ".join(f"{direction[0].upper()} {100 * by_direction[direction]:3.0f}%"
                           if direction in by_direction else f"{direction[0].upper()}    -"
                           for direction in ("horizontal", "vertical"))
        lines.append(f"{rank}  {centre_x:5.1f}, {centre_y:5.1f}  {100 * share:3.0f}%  {shares}  {name}, {wires} wires on {free} tracks")
    return lines


def draw(data, shares, spots, report_lines, title, path):
    import klayout.db as db
    import klayout.lay as lay

    units = data["units"]
    die = db.Box(*data["die"])
    columns = gcell_edges(data["columns"], die.right)
    rows = gcell_edges(data["rows"], die.top)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    styles = []

    # layers are drawn in the order in which they are made, the last on top
    def layer(color, pattern=0, width=1, line_style=None):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, color, pattern, width, line_style))
        return top.shapes(index)

    # one layer for each bin, with its gcells merged
    bin_shapes = [layer(color) for _, _, color in BINS]
    empty_shapes = layer(NO_TRACKS[1])
    regions = [db.Region() for _ in BINS]
    empty = db.Region()
    for y, (bottom, upper) in enumerate(rows):
        for x, (left, right) in enumerate(columns):
            share = shares[y][x]
            box = db.Box(left, bottom, right, upper)
            if share is None:
                empty.insert(box)
            else:
                regions[next(i for i, (limit, _, _) in enumerate(BINS) if share <= limit)].insert(box)
    for shapes, region in zip(bin_shapes, regions):
        shapes.insert(region.merged())
    empty_shapes.insert(empty.merged())

    # outline, macros, regions and crowded gcells
    outline = layer(0x000000, 1, 2)
    outline.insert(die)
    layer(0x000000, 1, 1, 1).insert(db.Box(*data["core"]))
    macros = layer(MACRO_COLOR, 1, 2)
    for _, box in data["macros"]:
        macros.insert(db.Box(*box))
    fences = layer(FENCE_COLOR, 1, 3)
    bands = layer(BAND_COLOR, 1, 3, 2)
    markers = layer(0x000000, 1, 3)
    labels = layer(0xffffff, 0, 1)
    text_shapes = layer(TEXT_COLOR)

    height = die.height()
    text_mag = height / 60.0 / (0.8 * units)
    line = 0.8 * units * text_mag * 1.5
    generator = db.TextGenerator.default_generator()

    def text(string, x, y, mag=1.0, background=False):
        glyphs = generator.text(string, layout.dbu, text_mag * mag).moved(int(x), int(y))
        text_shapes.insert(glyphs)
        if background:
            labels.insert(glyphs.bbox().enlarged(int(0.15 * line), int(0.15 * line)))

    for name, kind, box in data["regions"]:
        box = db.Box(*box)
        (fences if kind == "exclusive" else bands).insert(box)
        label_y = box.bottom + 0.3 * line if kind == "exclusive" else box.top - 0.9 * line
        text(name, box.left + 0.3 * line, label_y, 0.7, True)
    half = int(1.2 * units)
    for rank, (_, x, y) in enumerate(spots, 1):
        centre = db.Box(columns[x][0], rows[y][0], columns[x][1], rows[y][1]).center()
        markers.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        text(str(rank), centre.x + half + 0.3 * line, centre.y + half - 0.5 * line, 0.9, True)

    # title, caption, legend and tables
    text(title, die.left, die.top + 0.5 * line)
    caption = ["Share of each gcell's free tracks, after blockages and the layer adjustment, that the global route's",
               "wires take, the larger of the horizontal and the vertical layers. A share over 100% is overflow.",
               "Router is the router's own usage of each layer. Generated by scripts/congestion_map.py from the",
               "placed database, routed by flow/congestion_map.tcl."]
    for number, entry in enumerate(caption):
        text(entry, die.left, die.bottom - (1.3 + 0.8 * number) * line, 0.7)

    left = die.right + 0.04 * die.width()
    y = die.top - 0.8 * line
    text("wire share of free tracks", left, y)
    key = 0.6 * line
    entries = [(shapes, label) for shapes, (_, label, _) in zip(bin_shapes, BINS)] + [(empty_shapes, NO_TRACKS[0])]
    entries += [(None, None), (macros, "macro"), (fences, "channel fence (exclusive region)"),
                (bands, "hash band (inclusive region)"), (markers, "crowded gcell, worst first"), (outline, "die")]
    for shapes, label in entries:
        y -= (0.8 if label else 0.4) * line
        if label:
            shapes.insert(db.Box(int(left), int(y), int(left + 1.8 * key), int(y + key)))
            text(label, left + 2.4 * key, y, 0.8)
    y -= 0.6 * line
    for entry in report_lines:
        y -= 0.75 * line
        if entry:
            text(entry, left, y, 0.75)

    view = lay.LayoutView()
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, color, pattern, width, line_style in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color if pattern else 0x000000
        properties.dither_pattern = pattern
        properties.width = width if pattern else 0
        if line_style is not None:
            properties.line_style = line_style
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    extent = top.bbox().enlarged(int(0.02 * height), int(0.02 * height))
    pixels = int(WIDTH_PIXELS * extent.height() / extent.width())
    view.save_image_with_options(path, WIDTH_PIXELS, pixels, 0, 1, 0, extent.to_dtype(layout.dbu), False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="gcell tracks, outline and regions written by flow/congestion_map.tcl")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--title", default="global route at placement", help="line above the map")
    args = parser.parse_args()

    try:
        data = parse(args.data)
    except InputError as error:
        sys.exit(f"FAIL: {error}")
    shares, details, totals = analyse(data)
    if not details:
        sys.exit(f"FAIL: {args.data}: no gcell has a free track")
    problems = compare_router(data, totals)
    if problems:
        sys.exit("FAIL: the grid does not add up to the router's table\n  " + "\n  ".join(problems))

    spots = hot_spots(shares, details)
    columns = gcell_edges(data["columns"], data["die"][2])
    rows = gcell_edges(data["rows"], data["die"][3])
    centres = [(sum(columns[x]) / 2 / data["units"], sum(rows[y]) / 2 / data["units"]) for _, x, y in spots]
    lines = report(data, totals, spots, details, centres)
    print("\n".join(lines))
    draw(data, shares, spots, lines, args.title, args.image)
    print(f"wrote {args.image}")


if __name__ == "__main__":
    main()
