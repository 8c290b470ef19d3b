#!/usr/bin/env python3
"""Antenna ratios of a routed DEF, by the technology LEF's values.

For every gate input with an ANTENNAGATEAREA in the LEF, and for every metal
layer from Metal1 up, the script takes the piece of the net that reaches the
gate through that layer and the layers below it only, as the wafer has it
when that layer is made. A piece that holds more than 0.16 um2 of diffusion
(ANTENNADIFFAREA of a driver's output or of a diode cell) adds nothing: a
driver or diode counts only from the metal that joins it. Two measures:

- cumulative: the layer's metal in the piece at that layer, over the gate
  area in the piece, summed over the layers up to it. This is how the LEF's
  ANTENNACUMAREARATIO (200 on every metal of this kit) and the kit's antenna
  deck count. It fails above the LEF's limit.
- summed: all metal of the layer and the layers below it in the piece at
  that layer, over the gate area in the piece. Lower metal that reaches the
  gate only through a higher layer counts too, so it reads higher. It fails
  above --limit.

Wires are the DEF's routed segments at their layer's width, extended by half
the width at both ends, its RECT patches, and the metal of its vias from the
LEF and the DEF's VIAS section. Metal of the same layer that touches or
overlaps joins; a via joins its two metals once the upper one is made; a pin
joins the wires that overlap its LEF port shapes. The cells' own metal is
left out. Pins without antenna values in the LEF (the memories' and the
pads') are neither gates nor diffusion, so a net that a memory output drives
counts as undriven, and the memories' own wire and gates are not measured.

    antenna_lef.py final.def --lef tech.lef --lef cells.lef --limit 220

It prints the number of gates measured, the worst gates by the summed
measure with both ratios, and fails as above, on a DEF without routed nets or
gates, and on a statement that it cannot read.
"""

import argparse
import re
import sys
from collections import defaultdict

DIFF_LEAST = 0.16


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------- LEF

def read_lef(paths, library):
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            words = line.split()
            index += 1
            # definitions start in the first column; indented lines belong to
            # blocks (via rules, sites) that the check does not read
            if not words or line[0].isspace():
                continue
            head = words[0].upper()
            if head == "LAYER" and len(words) >= 2:
                index = read_layer(lines, index, words[1], library)
            elif head == "VIA" and len(words) >= 2:
                index = read_via(lines, index, words[1], library)
            elif head == "MACRO" and len(words) >= 2:
                index = read_macro(lines, index, words[1], library)


def read_layer(lines, index, name, library):
    layer = {"type": None, "width": None, "ratio": None}
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        index += 1
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            break
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and layer["width"] is None and len(words) >= 3 and words[2] == ";":
            layer["width"] = float(words[1])
        elif words[0] == "ANTENNACUMAREARATIO":
            layer["ratio"] = float(words[1])
    library["layers"][name] = layer
    if layer["type"] == "ROUTING":
        library["metals"].append(name)
    return index


def read_via(lines, index, name, library):
    shapes = []
    layer = None
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        index += 1
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            break
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    library["vias"][name] = shapes
    return index


def read_macro(lines, index, name, library):
    macro = {"size": (0.0, 0.0), "pins": {}}
    pin = None
    layer = None
    in_obs = False
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        index += 1
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            break
        if words[0] == "OBS":
            in_obs = True
            continue
        if in_obs:
            if words[0] == "END":
                in_obs = False
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"gate": 0.0, "diff": 0.0, "direction": "", "shapes": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif pin is not None:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "ANTENNAGATEAREA":
                pin["gate"] += float(words[1])
            elif words[0] == "ANTENNADIFFAREA":
                pin["diff"] += float(words[1])
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer is not None:
                values = [float(value) for value in words[1:] if re.match(r"^-?[0-9.]+$", value)]
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    library["macros"][name] = macro
    return index


# ---------------------------------------------------------------- DEF

def statements(handle, end):
    text = []
    for line in handle:
        if line.startswith(end):
            break
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def orient_point(x, y, width, height, orient):
    if orient in ("N", "R0"):
        return x, y
    if orient in ("S", "R180"):
        return width - x, height - y
    if orient in ("FN", "MY"):
        return width - x, y
    if orient in ("FS", "MX"):
        return x, height - y
    if orient in ("W", "R90"):
        return height - y, x
    if orient in ("E", "R270"):
        return y, width - x
    if orient in ("FW", "MX90"):
        return y, x
    if orient in ("FE", "MY90"):
        return height - y, width - x
    raise CannotRun(f"orientation {orient}")


def generated_via(text, units):
    """Metal shapes of a DEF VIAS entry made by a via rule."""
    def numbers(key, count):
        match = re.search(r"\+ " + key + r"((?:\s+-?\d+){%d})" % count, text)
        return [int(value) / units for value in match.group(1).split()] if match else None
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    size = numbers("CUTSIZE", 2)
    spacing = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
    if not (layers and size and spacing and enclosure):
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if rects:
            return [(layer, min(int(a), int(c)) / units, min(int(b), int(d)) / units,
                     max(int(a), int(c)) / units, max(int(b), int(d)) / units)
                    for layer, a, b, c, d in rects]
        raise CannotRun(f"via definition: {text[:120]}")
    rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    width = cols * size[0] + (cols - 1) * spacing[0]
    height = rows * size[1] + (rows - 1) * spacing[1]
    bottom, cut, top = layers.groups()
    x_bottom, y_bottom, x_top, y_top = enclosure
    return [(bottom, -width / 2 - x_bottom, -height / 2 - y_bottom, width / 2 + x_bottom, height / 2 + y_bottom),
            (top, -width / 2 - x_top, -height / 2 - y_top, width / 2 + x_top, height / 2 + y_top)]


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def route_shapes(routing, library, vias, units):
    """Metal rectangles and via links of one net's routing text."""
    rects = []       # (layer, x1, y1, x2, y2)
    links = []       # (bottom rect index, top rect index, upper layer)
    metals = library["metals"]
    for part in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", routing)[1:]:
        tokens = TOKEN.findall(part)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in library["layers"]:
            raise CannotRun(f"layer {layer} in a route")
        position = 1
        width = library["layers"][layer]["width"] or 0.0
        if position < len(tokens) and re.match(r"^\d+$", tokens[position]):
            width = int(tokens[position]) / units
            position += 1
        points = []
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                last = (x, y)
                points.append(last)
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) / units for value in tokens[position + 2:close])
                x, y = last
                rects.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
                position = close + 1
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                position += 2
            elif token in ("VIRTUAL", "TAPER"):
                position += 1
            elif token in (";", "+", "USE", "SIGNAL", "CLOCK"):
                break
            else:
                shapes = vias.get(token)
                if shapes is None:
                    shapes = library["vias"].get(token)
                if shapes is None:
                    raise CannotRun(f"via {token}")
                x, y = last
                placed = {}
                for via_layer, x1, y1, x2, y2 in shapes:
                    if via_layer in metals:
                        placed.setdefault(via_layer, []).append(len(rects))
                        rects.append((via_layer, x + x1, y + y1, x + x2, y + y2))
                named = sorted(placed, key=metals.index)
                if len(named) != 2:
                    raise CannotRun(f"via {token} joins {named}")
                links.append((placed[named[0]][0], placed[named[1]][0], named[1]))
                position += 1
        half = width / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return rects, links


# ---------------------------------------------------------------- ratios

def touch(a, b):
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def union_area(boxes):
    if not boxes:
        return 0.0
    xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        start = end = None
        for low, high in spans:
            if end is None or low > end:
                if end is not None:
                    covered += end - start
                start, end = low, high
            else:
                end = max(end, high)
        if end is not None:
            covered += end - start
        area += covered * (right - left)
    return area


def net_ratios(rects, links, pins, metals):
    """Worst ratios of each gate pin, by both measures:
    {pin: ((cumulative, layer), (summed, layer))}."""
    count = len(rects) + len(pins)
    parent = list(range(count))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[a] = b

    by_layer = defaultdict(list)
    for index, rect in enumerate(rects):
        by_layer[rect[0]].append(index)
    pin_nodes = [len(rects) + index for index in range(len(pins))]
    gates = [index for index, pin in enumerate(pins) if pin["gate"] > 0]
    cumulative = {index: 0.0 for index in gates}
    worst = {index: (0.0, "") for index in gates}
    worst_summed = {index: (0.0, "") for index in gates}
    made = []
    for layer in metals:
        members = by_layer.get(layer, [])
        made.extend(members)
        for position, a in enumerate(members):
            for b in members[position + 1:]:
                if touch(rects[a], rects[b]):
                    join(a, b)
        for bottom, top, upper in links:
            if upper == layer:
                join(bottom, top)
        for index, pin in enumerate(pins):
            for shape in pin["shapes"]:
                if shape[0] != layer:
                    continue
                for member in members:
                    if touch(shape, rects[member]):
                        join(pin_nodes[index], member)
        # what each piece holds at this layer
        gate_area = defaultdict(float)
        diff_area = defaultdict(float)
        for index, pin in enumerate(pins):
            root = find(pin_nodes[index])
            gate_area[root] += pin["gate"]
            diff_area[root] += pin["diff"]
        metal = defaultdict(list)
        for member in members:
            metal[find(member)].append(rects[member][1:])
        areas = {}
        summed = {}
        for index in gates:
            root = find(pin_nodes[index])
            if diff_area[root] <= DIFF_LEAST:
                if root not in areas:
                    areas[root] = union_area(metal.get(root, []))
                    below = defaultdict(list)
                    for member in made:
                        if find(member) == root:
                            below[rects[member][0]].append(rects[member][1:])
                    summed[root] = sum(union_area(boxes) for boxes in below.values())
                cumulative[index] += areas[root] / gate_area[root]
                ratio = summed[root] / gate_area[root]
                if ratio > worst_summed[index][0]:
                    worst_summed[index] = (ratio, layer)
            if cumulative[index] > worst[index][0]:
                worst[index] = (cumulative[index], layer)
    return {index: (worst[index], worst_summed[index]) for index in gates}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True,
                        help="cumulative ratio above which a gate fails the check")
    parser.add_argument("--show", type=int, default=40, help="gates to list")
    parser.add_argument("--misses", help="file to write 'antenna PIN lef RATIO LIMIT' into for each gate "
                        "whose ratio, by either measure, is above --mend-above")
    parser.add_argument("--mend-above", type=float, help="ratio above which --misses lists a gate")
    args = parser.parse_args()

    library = {"layers": {}, "metals": [], "vias": {}, "macros": {}}
    try:
        read_lef(args.lef, library)
        metals = [name for name in library["metals"] if re.match(r"^(Metal\d|TopMetal\d)$", name)]
        rule = {library["layers"][name]["ratio"] for name in metals}
        if not metals or None in rule:
            raise CannotRun("no metal layers, or a metal without ANTENNACUMAREARATIO, in the LEF")
        lef_limit = max(rule)
        collect = min(lef_limit, args.limit, args.mend_above if args.mend_above is not None else lef_limit)

        units = None
        components = {}
        vias = {}
        measured = 0
        unread = set()
        results = []
        worst_cumulative = (0.0, "", "")
        worst_summed = (0.0, "", "")
        with open(args.def_file, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("VIAS "):
                    for text in statements(handle, "END VIAS"):
                        match = re.match(r"\s*- (\S+)", text)
                        vias[match.group(1)] = generated_via(text, units)
                elif line.startswith("COMPONENTS "):
                    for text in statements(handle, "END COMPONENTS"):
                        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                        if match:
                            name, master, x, y, orient = match.groups()
                            components[name] = (master, int(x) / units, int(y) / units, orient)
                elif line.startswith("NETS "):
                    for text in statements(handle, "END NETS"):
                        match = re.match(r"\s*- (\S+)((?:\s*\( \S+ \S+ \))*)(.*)", text, re.S)
                        if not match:
                            raise CannotRun(f"net statement: {text[:120]}")
                        name, connections, rest = match.groups()
                        if "+ ROUTED" not in rest:
                            continue
                        pins = []
                        for instance, pin_name in re.findall(r"\( (\S+) (\S+) \)", connections):
                            if instance == "PIN":
                                continue
                            if instance not in components:
                                raise CannotRun(f"component {instance} of net {name}")
                            master, x, y, orient = components[instance]
                            macro = library["macros"].get(master)
                            if macro is None:
                                raise CannotRun(f"master {master}")
                            pin = macro["pins"].get(pin_name)
                            if pin is None:
                                raise CannotRun(f"pin {master}/{pin_name}")
                            width, height = macro["size"]
                            shapes = []
                            for layer, x1, y1, x2, y2 in pin["shapes"]:
                                ax, ay = orient_point(x1, y1, width, height, orient)
                                bx, by = orient_point(x2, y2, width, height, orient)
                                shapes.append((layer, x + min(ax, bx), y + min(ay, by),
                                               x + max(ax, bx), y + max(ay, by)))
                            if pin["gate"] == 0 and pin["diff"] == 0:
                                unread.add(master)
                            pins.append({"name": f"{instance}/{pin_name}", "gate": pin["gate"],
                                         "diff": pin["diff"], "shapes": shapes})
                        if not any(pin["gate"] > 0 for pin in pins):
                            continue
                        rects, links = route_shapes(rest, library, vias, units)
                        for index, (cumulative, summed) in net_ratios(rects, links, pins, metals).items():
                            measured += 1
                            if cumulative[0] > worst_cumulative[0]:
                                worst_cumulative = (cumulative[0], cumulative[1], pins[index]["name"])
                            if summed[0] > worst_summed[0]:
                                worst_summed = (summed[0], summed[1], pins[index]["name"])
                            if max(cumulative[0], summed[0]) > collect:
                                results.append((summed, cumulative, pins[index]["name"], name))
        if units is None or measured == 0:
            raise CannotRun("no units, or no routed net with a gate, in the DEF")
    except (OSError, ValueError, IndexError, CannotRun) as error:
        print(f"antenna lef: FAIL, cannot run: {error}")
        return 2

    if args.misses:
        mend = args.mend_above if args.mend_above is not None else lef_limit
        with open(args.misses, "w", encoding="utf-8") as out:
            for summed, cumulative, pin, net in results:
                ratio = max(summed[0], cumulative[0])
                if ratio > mend:
                    out.write(f"antenna {pin} lef {ratio:.1f} {mend:g}\n")
    cumulative_over = sum(1 for result in results if result[1][0] > lef_limit)
    summed_lef = sum(1 for result in results if result[0][0] > lef_limit)
    summed_over = sum(1 for result in results if result[0][0] > args.limit)
    print(f"antenna lef: {measured} gate inputs on routed nets measured; cumulative fails above the LEF's "
          f"{lef_limit:g}, summed above {args.limit:g}")
    print(f"antenna lef: pins without antenna values, not measured: {' '.join(sorted(unread)) or 'none'}")
    results.sort(key=lambda result: (result[0][0], result[1][0]), reverse=True)
    for summed, cumulative, pin, net in results[:args.show]:
        print(f"  {pin} (net {net}): summed {summed[0]:.0f} on {summed[1]}, "
              f"cumulative {cumulative[0]:.0f} on {cumulative[1]}")
    if len(results) > args.show:
        print(f"  and {len(results) - args.show} more")
    print(f"antenna lef: cumulative: {cumulative_over} gates above {lef_limit:g}, worst "
          f"{worst_cumulative[0]:.0f} on {worst_cumulative[1]} at {worst_cumulative[2]}")
    print(f"antenna lef: summed: {summed_lef} gates above {lef_limit:g}, {summed_over} above {args.limit:g}, "
          f"worst {worst_summed[0]:.0f} on {worst_summed[1]} at {worst_summed[2]}")
    failed = cumulative_over + summed_over
    print(f"antenna lef: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
