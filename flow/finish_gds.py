# GDS seal ring, pins and fill

import re
import sys
import time

import klayout.db as db
import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
NWELL = (31, 0)
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)
FILLER = 22
PIN = 2
NOFILL = 23
SLIT = 24
TRANS = (26, 0)
METALS = [8, 10, 30, 50, 67, 126, 134]
MANUFACTURING_GRID = 0.005

# front-end layers; a cell that holds none of them is no fill keep-out
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]

# Metal1 to Metal5: routing direction, and the square tile and pitch of open areas
METAL_FILL = {
    8: ("horizontal", 3.5, 5.0),
    10: ("vertical", 3.5, 5.0),
    30: ("horizontal", 4.0, 6.0),
    50: ("vertical", 4.0, 6.0),
    67: ("horizontal", 4.0, 6.0),
}
METAL_KEEP = 0.42
METAL_GAP = 0.45
METAL_LENGTH = 5.0
METAL_MIN = 1.0
LANES = [(2.0, 0.0), (2.0, 1.225), (1.0, 0.0), (1.0, 0.36), (1.0, 0.725), (1.0, 1.085)]
SEAL_MARGIN = 3.0
TILE = 500.0
TILE_BORDER = 30.0


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def region(layout, cell, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def own_region(layout, cell, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def um(value, dbu):
    return round(value / dbu)


def add_seal_ring(layout, top):
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        sys.exit("finish_gds: no SG13_dev library; run klayout with -n sg13g2")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge = float("".join(c for c in defaults["edgeBox"].default if c in "0123456789."))
    die = top.bbox()
    width = die.width() * layout.dbu - 2 * edge
    height = die.height() * layout.dbu - 2 * edge
    variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
    instance = top.insert(db.CellInstArray(variant, db.Trans(die.left, die.bottom)))

    # Keep the ring as shapes of the top cell, with no cell above or beside it.
    instance.flatten()
    layout.cleanup()
    print(f"finish_gds: seal ring {width:.1f} x {height:.1f} um inside a {edge} um edge")


def copy_pins(layout, top):
    # Join each pin shape to the drawn metal, so that DRC and extraction see it.
    copied = 0
    for number in METALS:
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawn = layout.layer(number, 0)
        for shape in top.shapes(pin).each():
            top.shapes(drawn).insert(shape.polygon)
            copied += 1
    print(f"finish_gds: {copied} pin shapes copied to drawn metal")


def mark_keep_out(layout, top, def_path):
    # Take the keep-out from the placement blockage of the routed DEF.
    text = open(def_path).read()
    scale = 1.0 / float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    boxes = re.findall(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section[0] if section else "")
    if not boxes:
        sys.exit(f"finish_gds: no placement blockage in {def_path}")
    marker = top.shapes(layout.layer(*NO_METAL_FILL))
    for box in boxes:
        x1, y1, x2, y2 = (int(value) * scale for value in box)
        marker.insert(db.DBox(x1, y1, x2, y2))
        print(f"finish_gds: keep-out ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}) marked as no fill")


def on_grid(value, dbu):
    step = round(MANUFACTURING_GRID / dbu)
    return -(-value // step) * step


def grid(area, width, height, step_x, step_y, offset_x, offset_y, dbu):
    # Start on the manufacturing grid and convert with round(), since int()
    # takes 3.4 um to 3399 nm and puts every tile off the grid.
    width, height = round(width / dbu), round(height / dbu)
    step_x, step_y = round(step_x / dbu), round(step_y / dbu)
    boxes = db.Region()
    box = area.bbox()
    x = on_grid(box.left + round(offset_x / dbu), dbu)
    while x + width <= box.right:
        y = on_grid(box.bottom + round(offset_y / dbu), dbu)
        while y + height <= box.top:
            boxes.insert(db.Box(x, y, x + width, y + height))
            y += step_y
        x += step_x
    return boxes


def stripes(frame, vertical, width, pitch, offset, dbu):
    # long boxes across the whole frame, on the manufacturing grid
    boxes = db.Region()
    low, high = (frame.left, frame.right) if vertical else (frame.bottom, frame.top)
    position = on_grid(low + um(offset, dbu), dbu)
    while position < high:
        if vertical:
            boxes.insert(db.Box(position, frame.bottom, position + um(width, dbu), frame.top))
        else:
            boxes.insert(db.Box(frame.left, position, frame.right, position + um(width, dbu)))
        position += um(pitch, dbu)
    return boxes


def fill_inside(layout, top):
    inside = region(layout, top, EDGE_SEAL).holes()
    if inside.is_empty():
        sys.exit("finish_gds: no seal ring to fill inside")
    return inside.sized(um(-SEAL_MARGIN, layout.dbu))


def macros(top):
    # memories and pad cells, by their size
    found = []
    for instance in top.each_inst():
        box = instance.bbox()
        if box.width() * box.height() * top.layout().dbu ** 2 >= 1000.0:
            found.append((box, instance.cell))
    return found


def macro_blocks(layout, macro_list, number):
    # The memories and pad cells keep their own layers. The memory has no
    # Metal5, so its Metal5 is filled like any other free area.
    blocks = db.Region()
    index = layout.find_layer(number, 0)
    if index is not None:
        for box, cell in macro_list:
            if not cell.bbox(index).empty():
                blocks.insert(box)
    return blocks


def metal_script(layout, number, inputs):
    # Tiles go into open areas first. Strips along the routing direction then
    # go into the channels between wires, each lane offset so that a channel
    # down to 1.4 um wide takes one. The script keeps the taken area, a union
    # of small shapes, since a free area with thousands of holes makes every
    # later step slow. A lane's columns are taken in two sets of every other
    # column, so that a blocked piece stretched across its own column cannot
    # reach the next one.
    direction, tile, pitch = METAL_FILL[number]
    dbu = layout.dbu
    keep, gap, step = um(METAL_KEEP, dbu), um(METAL_GAP, dbu), um(MANUFACTURING_GRID, dbu)
    half = -(-gap // (2 * step)) * step
    closed = max(um((pitch - tile) / 2, dbu), gap)
    kept_clear = " + ".join(name for name in ("drawn", "slit", "nofill") if name in inputs)
    lines = [f"var area = _tile.sized({um(TILE_BORDER, dbu)})",
             f"var taken = ({kept_clear}).sized({keep}) + block + (area - inside)"]
    if "trans" in inputs:
        lines.append(f"taken = taken + trans.sized({um(1.0, dbu)})")
    # Close the gaps between the tiles, or open areas would take strips too.
    lines += ["var fill = squares.not_overlapping(taken)", f"taken = (taken + fill.sized({closed})).merged"]
    for lane, (width, _) in enumerate(LANES):
        across = um(width, dbu)
        # Give the mode too, since sized(a, b) alone is read as a size and a mode.
        grow = f"{across}, {half}, 2" if direction == "vertical" else f"{half}, {across}, 2"
        length = "with_bbox_height" if direction == "vertical" else "with_bbox_width"
        pieces = []
        for half_set in "ab":
            column = f"column{lane}{half_set}"
            blocked = f"({column} & taken)" + (f" + ({column} & placed)" if lane else "")
            lines += [f"var {column} = lane{lane}{half_set} & area",
                      f"var bad{lane}{half_set} = ({blocked}).extents.sized({grow}) & {column}"]
            pieces.append(f"({column} - bad{lane}{half_set})")
        # Cut only the pieces longer than a fill shape may be.
        shortest, longest = um(METAL_MIN, dbu), um(METAL_LENGTH, dbu)
        lines += [f"var pieces{lane} = {' + '.join(pieces)}",
                  f"var strips{lane} = pieces{lane}.{length}({shortest}, {longest + 1}, false)"
                  f" + (pieces{lane}.{length}({longest + 1}, nil, false) - cuts).{length}({shortest}, nil, false)",
                  f"fill = fill + strips{lane}",
                  (f"placed = placed + strips{lane}.sized({gap})" if lane else f"var placed = strips{lane}.sized({gap})")]
    lines.append("_output(result, fill)")
    return "; ".join(lines)


def add_metal_fill(layout, top, threads):
    dbu = layout.dbu
    frame = top.bbox()
    inside = fill_inside(layout, top)
    keep_out = own_region(layout, top, NO_METAL_FILL)
    macro_list = macros(top)
    for number, (direction, tile, pitch) in METAL_FILL.items():
        started = time.time()
        layout.update()
        vertical = direction == "vertical"
        tiles = db.TilingProcessor()
        tiles.dbu = dbu
        tiles.threads = threads
        tiles.frame = frame.to_dtype(dbu)
        tiles.tile_origin(frame.left * dbu, frame.bottom * dbu)
        tiles.tile_size(TILE, TILE)
        tiles.tile_border(TILE_BORDER, TILE_BORDER)

        # Shapes to keep clear of. Pin shapes lie on drawn metal in every
        # library, and the seal step copies the top's, so they are left out.
        inputs = {"drawn": (number, 0), "slit": (number, SLIT), "nofill": (number, NOFILL), "trans": TRANS}
        for name, spec in list(inputs.items()):
            index = layout.find_layer(*spec)
            if index is None:
                del inputs[name]
            else:
                tiles.input(name, layout, top.cell_index(), index)

        # The worker threads share these shapes, so they sit in a layout
        # whose shape trees are sorted before the run. Region inputs get
        # sorted by the first thread that reads them and crash the others.
        patterns = db.Layout()
        patterns.dbu = dbu
        holder = patterns.create_cell("PATTERNS")
        shapes = {"inside": inside, "block": keep_out + macro_blocks(layout, macro_list, number),
                  "squares": grid(db.Region(frame), tile, tile, pitch, pitch, 0.0, 0.0, dbu),
                  "cuts": stripes(frame, not vertical, METAL_GAP, METAL_LENGTH + METAL_GAP, METAL_LENGTH, dbu)}
        for lane, (width, offset) in enumerate(LANES):
            step = width + METAL_GAP
            shapes[f"lane{lane}a"] = stripes(frame, vertical, width, 2 * step, offset, dbu)
            shapes[f"lane{lane}b"] = stripes(frame, vertical, width, 2 * step, offset + step, dbu)
        for layer, (name, shape_region) in enumerate(shapes.items()):
            holder.shapes(patterns.layer(layer, 0)).insert(shape_region)
            tiles.input(name, patterns, holder.cell_index(), patterns.layer(layer, 0))
        patterns.update()

        result = db.Region()
        tiles.output("result", result)
        tiles.queue(metal_script(layout, number, inputs))
        tiles.execute(f"Metal fill {number}")

        # Join the pieces that the tile edges cut apart.
        result.merge()
        top.shapes(layout.layer(number, FILLER)).insert(result)
        print(f"finish_gds: layer {number}: {result.count()} metal fill shapes in {time.time() - started:.0f} s", flush=True)


def front_end_keep_out(layout, top):
    # Keep fill off every cell and macro with front-end layers, by their
    # outlines. What lies inside an instance is already under its box, and
    # flattening every cell's Activ over the whole chip takes too long.
    indexes = [layout.find_layer(*spec) for spec in FRONT_END]
    indexes = [index for index in indexes if index is not None]
    front_end = {cell.cell_index() for cell in layout.each_cell() if any(not cell.bbox(index).empty() for index in indexes)}
    boxes = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in front_end:
            boxes.insert(instance.bbox())
    return boxes


def add_front_end_fill(layout, top):
    started = time.time()
    dbu = layout.dbu
    frame = db.Region(top.bbox())
    taken = (frame - fill_inside(layout, top)) + front_end_keep_out(layout, top).sized(um(1.1, dbu))
    activ = own_region(layout, top, ACTIV)
    gatpoly = own_region(layout, top, GATPOLY)
    cont = own_region(layout, top, CONT)
    nwell = own_region(layout, top, NWELL)
    taken += activ.sized(um(0.42, dbu)) + (gatpoly + cont).sized(um(1.1, dbu))
    taken += nwell.sized(um(1.0, dbu)) + own_region(layout, top, NO_METAL_FILL)
    taken.merge()

    # Activ tiles in rows 8.0 um apart, with a GatPoly row 2.4 um high in each
    # gap, 1.1 um clear of the Activ on either side.
    activ_fill = grid(frame, 3.4, 3.4, 4.2, 8.0, 0.0, 0.0, dbu).not_overlapping(taken)
    top.shapes(layout.layer(ACTIV[0], FILLER)).insert(activ_fill)
    taken += activ_fill.sized(um(1.1, dbu))
    poly_fill = grid(frame, 5.0, 2.4, 5.8, 8.0, 0.0, 4.5, dbu).not_overlapping(taken)
    top.shapes(layout.layer(GATPOLY[0], FILLER)).insert(poly_fill)
    print(f"finish_gds: {activ_fill.count()} Activ and {poly_fill.count()} GatPoly fill tiles in {time.time() - started:.0f} s")


layout, top = read(input)  # noqa: F821 (set by -rd)
if step == "seal":  # noqa: F821
    add_seal_ring(layout, top)
    copy_pins(layout, top)
    mark_keep_out(layout, top, keep_out_def)  # noqa: F821
elif step == "fill":  # noqa: F821
    add_metal_fill(layout, top, int(globals().get("threads", 4)))
    add_front_end_fill(layout, top)
else:
    sys.exit(f"finish_gds: unknown step {step}")  # noqa: F821

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"finish_gds: wrote {output}")  # noqa: F821
