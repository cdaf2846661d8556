#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="picture of a GDS with the cells of a list marked")
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("cells")
    parser.add_argument("image")
    parser.add_argument("--layers", required=True, help="layer properties file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    wanted = [line.strip() for line in open(args.cells) if line.strip()]
    if not wanted:
        print(f"FAIL: {args.cells} names no cell")
        return 1
    units = None
    places = {}
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = COMPONENT.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    missing = [name for name in wanted if name not in places]
    if units is None or missing:
        print(f"FAIL: {args.def_file} has no units or lacks {', '.join(missing[:5])}")
        return 1

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()
    # a box 3 um across on each cell's origin, in the picture alone; a marker lasts while it is referenced
    markers = []
    for name in wanted:
        x, y = (value / units for value in places[name])
        marker = lay.Marker(view)
        marker.set(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
        marker.color = 0xff2020
        marker.frame_color = 0xff2020
        marker.line_width = 3
        marker.dither_pattern = 0
        markers.append(marker)
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.image, args.width, height)
    print(f"{len(wanted)} cells marked in {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
