#!/usr/bin/env python3
"""Writes a small picture of a GDS with the kit's layer colours, every level of the hierarchy shown."""

import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=360, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    layout = view.active_cellview().layout()
    if layout.top_cell() is None:
        sys.exit(f"gds_picture: {args.gds} has no single top cell")
    box = layout.top_cell().dbbox()
    if box.empty():
        sys.exit(f"gds_picture: {args.gds} is empty")
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"gds_picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
