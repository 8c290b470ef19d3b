#!/usr/bin/env python3
"""Spacing between the metal fill and the drawn metal of the final GDS.

For each metal layer and each window given, prints the number of drawn and fill
shapes and the least distance from a fill shape to a drawn shape (signal wires,
supply wires, pins and cell metal alike), and fails where fill overlaps drawn
metal, where a window holds no fill, or where the distance is below --least.

    fill_spacing.py final.gds --window 1000,600,1300,900 --least 0.42

It reads the fill from datatype 22 and the drawn metal from datatype 0 of each
layer. Run it in Python with the klayout module.
"""

import argparse
import sys

import klayout.db as db

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
DRAWN, FILL = 0, 22
SEARCH = 5.0     # um: pairs further apart than this are not looked at
MARGIN = 10.0    # um: drawn metal is taken this far around the window


def least_distance(pairs):
    # Corner checks give pairs of zero-length edges, whose distance() is 0:
    # take the distance of their points instead.
    best = None
    for pair in pairs.each():
        if pair.first.length() == 0 and pair.second.length() == 0:
            distance = pair.first.p1.distance(pair.second.p1)
        else:
            distance = pair.distance()
        best = distance if best is None else min(best, distance)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--window", action="append", required=True,
                        help="x1,y1,x2,y2 in um; may be given more than once")
    parser.add_argument("--least", type=float, default=0.42,
                        help="least distance in um for Metal1 to Metal5 (default 0.42)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    failed = 0
    print(f"{'layer':10} {'window (um)':26} {'drawn':>7} {'fill':>6} {'least (um)':>10}")
    for name, number in METALS:
        drawn_index = layout.find_layer(number, DRAWN)
        fill_index = layout.find_layer(number, FILL)
        for text in args.window:
            x1, y1, x2, y2 = (float(value) for value in text.split(","))
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            if drawn_index is None or fill_index is None:
                print(f"{name:10} {text:26} FAIL no drawn or no fill layer")
                failed += 1
                continue
            margin = round(MARGIN / dbu)
            drawn = db.Region(top.begin_shapes_rec_touching(drawn_index, box.enlarged(margin, margin)))
            fill = db.Region(top.begin_shapes_rec_touching(fill_index, box))
            # With no fill, separation_check would measure drawn against itself.
            least = None if fill.is_empty() else least_distance(drawn.separation_check(fill, round(SEARCH / dbu)))
            overlaps = (drawn & fill).count()
            shown = "none near" if least is None else f"{least * dbu:.3f}"
            note = ""
            if fill.is_empty():
                note = "FAIL no fill in the window"
            elif overlaps:
                note = f"FAIL {overlaps} overlaps"
            elif least is not None and number in (8, 10, 30, 50, 67) and least * dbu < args.least - 1e-6:
                note = f"FAIL below {args.least}"
            failed += bool(note)
            print(f"{name:10} {text:26} {drawn.count():7d} {fill.count():6d} {shown:>10} {note}")
    if failed:
        print(f"fill_spacing: FAIL, {failed} rows")
        return 1
    print("fill_spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
