#!/usr/bin/env python3
"""Metal fill of the final GDS as rectangles"""

import argparse
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22

# GDS layer of each routing layer that carries fill
LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}


def arguments():
    parser = argparse.ArgumentParser(description="write every metal fill shape of a GDS as a rectangle, "
                                                 "one line each: layer x1 y1 x2 y2 in database units")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--layers", default=",".join(LAYERS), help="comma-separated routing layers")
    parser.add_argument("--dbu-per-micron", type=int, default=1000,
                        help="units of the layout database that reads the file")
    return parser.parse_args()


def main():
    args = arguments()
    started = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = args.dbu_per_micron * layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        sys.exit(f"fill_shapes: GDS unit {layout.dbu} um does not map onto {args.dbu_per_micron} per um")
    scale = round(scale)

    # Write each layer's fill, split into rectangles.
    total = 0
    with open(args.output, "w") as out:
        for name in args.layers.split(","):
            if name not in LAYERS:
                sys.exit(f"fill_shapes: unknown layer {name}")
            index = layout.find_layer(LAYERS[name], FILL_DATATYPE)
            if index is None:
                sys.exit(f"fill_shapes: the GDS has no fill on {name}")
            fill = db.Region(top.begin_shapes_rec(index))
            fill.merged_semantics = False
            count = 0
            area = 0.0
            for polygon in fill.each():
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids()
                for piece in pieces:
                    box = piece.bbox()
                    if piece.area() != box.area():
                        sys.exit(f"fill_shapes: {name} fill at {box} is not made of rectangles")
                    out.write(f"{name} {box.left * scale} {box.bottom * scale} "
                              f"{box.right * scale} {box.top * scale}\n")
                    count += 1
                    area += box.area() * layout.dbu ** 2
            if count == 0:
                sys.exit(f"fill_shapes: the GDS has no fill on {name}")
            print(f"fill_shapes: {name}: {count} rectangles, {area / 1e6:.3f} mm2", flush=True)
            total += count
    print(f"fill_shapes: {total} rectangles in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
