#!/usr/bin/env python3
"""Derive the gap that two SRAMs need where their top edges face each other.

The memory block stacks an R0 and an MX memory back to back, so the two top
edges of the macro face each other across the gap. For each spacing rule that
the kit's extra rules apply at that seam, the gap must be at least the rule
value less the distance that the macro keeps between its top edge and its
nearest shape of that layer, taken twice (once for each macro). The edge
distances are read from the macro's GDS, with the edge taken from its LEF
outline, and the rule values from the kit's rule table.

Prints one line a rule and the gap; with --check GAP, exits 1 when GAP is
smaller than the derived gap.
"""

import argparse
import json
import math
import re
import sys

import klayout.db as kdb

# rule name in the report, key in the kit's rule table, GDS layer
SEAM_RULES = (
    ("NW.b1", "NW_b1", (31, 0)),   # NWell space between regions of different nets
    ("M2.b", "Mn_b", (10, 0)),     # Metal2 space
    ("M3.b", "Mn_b", (30, 0)),     # Metal3 space
    ("M4.b", "Mn_b", (50, 0)),     # Metal4 space
    ("M1.b", "M1_b", (8, 0)),      # Metal1 space
)
GRID = 0.005


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def top_distances(gds, macro, height):
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(macro)
    if cell is None:
        raise ValueError(f"no cell {macro} in {gds}")
    distances = {}
    for _, _, (layer, datatype) in SEAM_RULES:
        index = layout.find_layer(layer, datatype)
        if index is None:
            raise ValueError(f"layer {layer}/{datatype} not in {gds}")
        region = kdb.Region(cell.begin_shapes_rec(index))
        if region.is_empty():
            raise ValueError(f"layer {layer}/{datatype} is empty in {macro}")
        top = region.bbox().top * layout.dbu
        distances[(layer, datatype)] = round(height - top, 4)
    return distances


def derive_gap(gds, lef, rules_path, macro, report=print):
    """The gap in um that the rules need at the seam of a back-to-back pair."""
    rules = json.load(open(rules_path))
    rules = rules.get("drc_rules", rules)
    _, height = lef_size(lef, macro)
    distances = top_distances(gds, macro, height)
    gap = 0.0
    for name, key, layer in SEAM_RULES:
        if key not in rules:
            raise ValueError(f"rule {key} not in {rules_path}")
        value = float(rules[key])
        edge = distances[layer]
        need = max(0.0, value - 2 * edge)
        gap = max(gap, need)
        report(f"{name:6} {value:.3f} um, top edge to shape {edge:.3f} um: gap >= {need:.3f} um")
    return math.ceil(round(gap / GRID, 6)) * GRID


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rules", required=True, help="the kit's rule table (JSON)")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--check", type=float, help="a gap to hold to the derived one")
    args = parser.parse_args()

    gap = derive_gap(args.gds, args.lef, args.rules, args.macro)
    print(f"gap {gap:.3f} um")
    if args.check is not None:
        ok = args.check + 1e-6 >= gap
        print(f"placed gap {args.check:.3f} um: {'PASS' if ok else 'FAIL'}")
        return 0 if ok else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
