# GDS read-back

import sys

import klayout.db as db

EDGE_SEAL = (39, 0)
METALS = [8, 10, 30, 50, 67, 126, 134]
FILLER = 22

path, name = sys.argv[1:3]
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    print(f"views_check: FAIL top cells {', '.join(tops)}, expected {name}")
    sys.exit(0)

# find the seal ring and the metal fill by their layers
top = layout.top_cell()


def drawn(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index is not None and not top.dbbox_per_layer(index).empty()


seal = drawn(*EDGE_SEAL)
filled = [metal for metal in METALS if drawn(metal, FILLER)]
box = top.dbbox()
summary = f"top cell {name}, {box.width():.3f} x {box.height():.3f} um, {layout.layers()} layers"
if not seal or not filled:
    print(f"views_check: FAIL {summary}, seal ring {'found' if seal else 'missing'}, "
          f"metal fill on {len(filled)} of {len(METALS)} metals")
else:
    print(f"views_check: PASS {summary}, seal ring and fill on {len(filled)} of {len(METALS)} metals")
