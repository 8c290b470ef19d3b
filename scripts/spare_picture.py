#!/usr/bin/env python3
"""Picture of the core with the spare groups"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares  # noqa: E402

# layer, colour and whether it is filled
STYLE = {
    "cells": (1, 0xd8d8d8, True),
    "units": (2, 0x7fa7d8, True),
    "memories": (3, 0x909090, True),
    "keep-out": (4, 0x606060, False),
    "core": (5, 0x000000, False),
    "spares": (6, 0xd00000, True),
    "markers": (7, 0xd00000, False),
    "labels": (8, 0x000000, False),
}
MARKER_UM = 24.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pixels", type=int, default=1400)
    args = parser.parse_args()
    try:
        print(f"picture: reading {args.def_path}", flush=True)
        size, _ = check_spares.read_lef(args.lef)
        groups, units_beside, cells = check_spares.read_manifest(args.manifest)
        layout_def = check_spares.read_def(args.def_path)
    except (check_spares.CannotRun, OSError, ValueError) as error:
        print(f"picture: cannot run: {error!r}")
        return 2
    units = layout_def["units"]
    components = layout_def["components"]

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("core")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLE.items()}
    patterns = [re.compile(pattern) for pattern in check_spares.UNITS.values()]

    def box(x1, y1, x2, y2):
        return kdb.DBox(x1, y1, x2, y2)

    # cells, unit cells and memories
    outline = []
    for name, component in components.items():
        master = component["master"]
        if component["x"] is None or master not in size:
            continue
        x1, y1, x2, y2 = check_spares.box_of(component, size, units)
        if not re.match(r"sg13g2_(IOPad|Corner|Filler)|bondpad", master):
            outline.append((x1, y1, x2, y2))
        if master.startswith("RM_IHPSG13"):
            top.shapes(layers["memories"]).insert(box(x1, y1, x2, y2))
        elif name.startswith("spare_"):
            top.shapes(layers["spares"]).insert(box(x1, y1, x2, y2))
        elif any(pattern.match(name) for pattern in patterns):
            top.shapes(layers["units"]).insert(box(x1, y1, x2, y2))
        elif not re.match(r"sg13g2_(fill|decap|IOPad|Corner|Filler)|bondpad", master):
            top.shapes(layers["cells"]).insert(box(x1, y1, x2, y2))
    for blockage in layout_def["blockages"]:
        top.shapes(layers["keep-out"]).insert(box(*[value / units for value in blockage]))

    # a square around each group, and the name of each group that serves a unit
    beside = {}
    for unit, entry in units_beside.items():
        beside.setdefault(entry["group"], []).append(unit)
    for group, entry in groups.items():
        x, y = entry["middle"]
        half = MARKER_UM / 2 * (2 if entry["kind"] == "link" else 1)
        top.shapes(layers["markers"]).insert(kdb.DPath([kdb.DPoint(x - half, y - half),
                                                        kdb.DPoint(x + half, y - half),
                                                        kdb.DPoint(x + half, y + half),
                                                        kdb.DPoint(x - half, y + half),
                                                        kdb.DPoint(x - half, y - half)], 3.0))
        if group in beside:
            top.shapes(layers["labels"]).insert(kdb.DText(", ".join(beside[group]), x + half + 4, y))
    core = box(min(b[0] for b in outline), min(b[1] for b in outline),
               max(b[2] for b in outline), max(b[3] for b in outline))
    top.shapes(layers["core"]).insert(kdb.DPath([core.p1, kdb.DPoint(core.right, core.bottom), core.p2,
                                                 kdb.DPoint(core.left, core.top), core.p1], 4.0))

    # draw
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "18")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for name, (number, colour, filled) in STYLE.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(core.enlarged(20, 20))
    view.save_image(args.output, args.pixels, int(args.pixels * core.height() / core.width()))
    print(f"picture: {len(groups)} groups marked in {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
