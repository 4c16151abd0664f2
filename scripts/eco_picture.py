#!/usr/bin/env python3
"""Writes a picture of the ECO's new cells among the standing cells of a placed DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# Layer, fill colour and frame colour of each kind of cell
KINDS = {
    "standing": (1, 0xd8d8d8, 0x909090),
    "read": (2, 0x6fa8dc, 0x1c4587),
    "added": (3, 0xe06666, 0x990000),
}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    parser.add_argument("--added", required=True, help="instance names of the new cells, as a regular expression")
    parser.add_argument("--read", required=True, help="standing registers that the new cells read, as a regular expression")
    parser.add_argument("--margin", type=float, default=4.0, help="microns around the new cells")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    added = re.compile(args.added)
    read = re.compile(args.read)
    units = 1000.0
    cells = []
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            name = name.replace("\\", "")
            kind = "added" if added.search(name) else "read" if read.search(name) else "standing"
            cells.append((kind, int(x) / units, int(y) / units, width, height))

    new = [cell for cell in cells if cell[0] == "added"]
    if not new:
        sys.exit(f"eco_picture: no cell of {args.def_file} matches {args.added}")
    left = min(cell[1] for cell in new) - args.margin
    bottom = min(cell[2] for cell in new) - args.margin
    right = max(cell[1] + cell[3] for cell in new) + args.margin
    top = max(cell[2] + cell[4] for cell in new) + args.margin

    layout = db.Layout()
    layout.dbu = 0.001
    top_cell = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    for kind, x, y, width, height in cells:
        if x + width < left or x > right or y + height < bottom or y > top:
            continue
        top_cell.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for kind, (number, fill, frame) in KINDS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    box = db.DBox(left, bottom, right, top)
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    counts = {kind: sum(1 for cell in cells if cell[0] == kind) for kind in KINDS}
    print(f"eco_picture: {args.out}, {args.width} x {height} pixels, {counts['added']} new cells, "
          f"{counts['read']} registers read, window {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um")


if __name__ == "__main__":
    main()
