#!/usr/bin/env python3
"""Space beside wide TopMetal2 lines on the final GDS (the kit's rule TM2.bR).

A TopMetal2 line wider than TM2_bR_w needs TM2_bR of space to any other
TopMetal2 shape beside it over a parallel run of more than TM2_bR_cr. The
three values are read from the kit's DRC rule table. The wide lines are what
is left of the drawn TopMetal2 after shrinking and growing it by half that
width. The check measures from the wide lines to all drawn TopMetal2 without
shielding: KLayout's shielded separation check, which the kit's deck uses,
discards the pair of two wide lines side by side, since the line's own edge
coincides with the edge of its wide part.

    tm2_wide_space.py final.gds --top skiffwake --rules sg13g2_tech_default.json

It prints every marker as the middle of its edge pair, and fails on any
marker, on a layout without TopMetal2 or without a line wider than the rule's
width, and on a rule table without the three values. Run it in Python with
the klayout module.
"""

import argparse
import json
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def rule_values(path):
    with open(path, encoding="utf-8") as handle:
        table = json.load(handle)
    # the kit's table keeps its values one level down, under a heading
    found = {}
    stack = [table]
    while stack:
        item = stack.pop()
        if isinstance(item, dict):
            for key, value in item.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr") and not isinstance(value, (dict, list)):
                    found[key] = float(value)
                else:
                    stack.append(value)
        elif isinstance(item, list):
            stack.extend(item)
    missing = [key for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr") if key not in found]
    if missing:
        raise KeyError(f"no {' '.join(missing)} in {path}")
    return found["TM2_bR"], found["TM2_bR_w"], found["TM2_bR_cr"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rules", required=True, help="the kit's DRC rule table (JSON)")
    args = parser.parse_args()

    try:
        space, width, run = rule_values(args.rules)
    except (OSError, ValueError, KeyError) as error:
        print(f"tm2 wide space: FAIL, {error}")
        return 2
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    layer = layout.find_layer(*TOPMETAL2)
    if top is None or layer is None:
        print(f"tm2 wide space: FAIL, no cell {args.top} or no TopMetal2 in {args.gds}")
        return 2
    dbu = layout.dbu

    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    half = int(round(width / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    print(f"tm2 wide space: {metal.count()} TopMetal2 shapes, {wide.count()} wider than {width:g} um; "
          f"rule: {space:g} um over a run of more than {run:g} um")
    if metal.is_empty() or wide.is_empty():
        print("tm2 wide space: FAIL, nothing to check")
        return 2

    pairs = metal.separation_check(wide, int(round(space / dbu)), False, db.Metrics.Euclidian,
                                   None, int(round(run / dbu)) + 1, None, False)
    # each pair is found from both sides: count places, not pairs
    places = set()
    for pair in pairs.each():
        box = pair.bbox()
        places.add(((box.left + box.right) // 2, (box.bottom + box.top) // 2))
    for x, y in sorted(places):
        print(f"  marker at ({x * dbu:.2f}, {y * dbu:.2f})")
    verdict = "PASS" if not places else "FAIL"
    print(f"tm2 wide space: {verdict}, {len(places)} markers")
    return 0 if not places else 1


if __name__ == "__main__":
    sys.exit(main())
