#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--congestion", help="a global router's congestion report, drawn over the layout")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()

    # CONGESTION
    # Each overflowing tile of the report becomes a box on a layer of its own, brighter with more overflow.
    if args.congestion and Path(args.congestion).is_file():
        layout = view.cellview(0).layout()
        top = view.cellview(0).cell
        layer = layout.layer(db.LayerInfo(999, 0, "congestion"))
        count = 0
        box = None
        overflow = 0
        with open(args.congestion) as report:
            for line in report:
                line = line.strip()
                if line.startswith("comment:"):
                    overflow = int(line.split("overflow:")[1].split()[0]) if "overflow:" in line else 1
                elif line.startswith("bbox ="):
                    numbers = [float(value) for value in line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()[2:6]]
                    box = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
                    for _ in range(min(overflow, 4)):
                        top.shapes(layer).insert(box)
                    count += 1
        node = lay.LayerProperties()
        node.source = "999/0@1"
        node.fill_color = 0xFF2020
        node.frame_color = 0xFF2020
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        print(f"layout_image: {count} congested tiles drawn")

    box = view.cellview(0).cell.dbbox()
    height = int(args.width * box.height() / max(box.width(), 1e-9))
    view.save_image(args.out, args.width, max(height, 1))
    print(f"layout_image: wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
