#!/usr/bin/env python3
"""Hold the placed Skiffwake design and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import group_balance  # noqa: E402
import sram_seam  # noqa: E402

# The outline frozen at RTL freeze (the specification, section "Floorplan"):
# die and core boxes in um, (x1, y1, x2, y2).
DIE_BOX = (0.0, 0.0, 2970.0, 2970.0)
CORE_BOX = (465.60, 461.16, 2503.68, 2502.36)
OUTLINE_TOLERANCE = 0.005
# 53% starting utilization, the specification's target
UTILIZATION = 0.53
UTILIZATION_BAND = 0.01
KEEPOUT = 300.0
PAD_DEPTH = 320.0
COLUMN_GAP = 20.0
CHANNEL = 200.0
SIGNAL_LAYERS = ("Metal2", "TopMetal2")
GRID_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
RING_LAYERS = {"TopMetal1", "TopMetal2"}
SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                  "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}


def bus(name, first, last):
    step = 1 if first <= last else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


# Signal pads by side, and supply pads of each kind per side.
PAD_PLAN = {
    "S": (bus("adc_data", 13, 39), {"VDD": 1, "VSS": 1, "IOVDD": 0, "IOVSS": 0}),
    "W": (["adc_clk"] + bus("adc_data", 0, 12) + bus("nbr_w_rx", 0, 3) + bus("nbr_w_tx", 0, 3),
          {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1}),
    "E": (bus("nbr_e_rx", 0, 3) + bus("nbr_e_tx", 0, 3),
          {"VDD": 1, "VSS": 1, "IOVDD": 2, "IOVSS": 2}),
    "N": (["clk_core", "rst_n", "view_sync", "test_mode", "scan_en", "ro_clk", "ro_frame"]
          + bus("ro_data", 0, 3) + ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"],
          {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1}),
}
PAD_COUNTS = {"S": 29, "W": 26, "E": 14, "N": 19}
# Ports that must sit in one half of their side: south half (low) or north half (high).
HALVES = {"low": ["adc_clk"] + bus("adc_data", 0, 12),
          "high": bus("nbr_w_rx", 0, 3) + bus("nbr_w_tx", 0, 3)}
TX_PORTS = bus("nbr_w_tx", 0, 3) + bus("nbr_e_tx", 0, 3)


def clean(name):
    return name.replace("\\", "")


class Library:
    """Cell sizes, classes and output pins from LEF."""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.sites = {}
        self.outputs = group_balance.read_lef_outputs(paths)
        for path in paths:
            macro = site = None
            with open(path) as lef:
                for line in lef:
                    words = line.replace(";", " ").split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) == 2:
                        macro, site = words[1], None
                    elif words[0] == "SITE" and len(words) == 2 and macro is None:
                        site = words[1]
                    elif words[0] == "CLASS" and macro:
                        self.kind.setdefault(macro, words[1])
                    elif words[0] == "SIZE" and macro:
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif words[0] == "SIZE" and site:
                        self.sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                        macro = site = None


class Layout:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path, library):
        text = open(path).read()
        if not re.search(r"^END DESIGN", text, re.M):
            raise ValueError(f"{path} ends before END DESIGN")
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", text)
        self.die = tuple(self.um(value) for value in die.groups())

        self.rows = []
        for name, site, x, y, count, step in re.findall(
                r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            width, height = library.sites[site]
            x, y = self.um(x), self.um(y)
            self.rows.append((x, y, x + int(count) * self.um(step), y + height))

        self.components = {}
        section = self.section(text, "COMPONENTS")
        for name, master, status, x, y, orient in re.findall(
                r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                section):
            width, height = library.size[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = self.um(x), self.um(y)
            self.components[clean(name)] = (master, (x, y, x + width, y + height), orient)
        unplaced = len(re.findall(r"^\s*-\s+\S+\s+\S+", section, re.M)) - len(self.components)
        self.unplaced = unplaced

        self.blockages = []
        for kind, x1, y1, x2, y2 in re.findall(
                r"-\s+(LAYER \S+|PLACEMENT)[^;]*?RECT\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)",
                self.section(text, "BLOCKAGES")):
            self.blockages.append((kind.replace("LAYER ", ""), self.box(x1, y1, x2, y2)))

        # Nets on pads are written as special nets, so both sections give connections.
        self.nets = defaultdict(list)
        self.special = defaultdict(list)
        self.signal_wires = defaultdict(list)
        for section in ("SPECIALNETS", "NETS"):
            for entry in self.section(text, section).split(";"):
                match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
                if not match:
                    continue
                name, rest = clean(match.group(1)), match.group(2)
                head = rest.split("+", 1)[0]
                self.nets[name].extend((clean(inst), pin) for inst, pin in
                                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "*")
                if section == "SPECIALNETS":
                    self.special[name].extend(self.wiring(rest))
                elif "ROUTED" in rest:
                    self.signal_wires[name].extend(self.wiring(rest))

    def um(self, value):
        return int(value) / self.dbu

    def box(self, x1, y1, x2, y2):
        return (self.um(x1), self.um(y1), self.um(x2), self.um(y2))

    @staticmethod
    def section(text, name):
        match = re.search(r"^" + name + r" \d+ ;(.*?)^END " + name, text, re.M | re.S)
        return match.group(1) if match else ""

    def wiring(self, entry):
        """Rectangles of routed paths as (layer, shape, box)."""
        shapes = []
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", entry)[1:]:
            words = part.split()
            if len(words) < 2:
                continue
            layer = words[0]
            if words[1] == "RECT":
                continue
            try:
                width = self.um(words[1])
            except ValueError:
                width = 0.0
            shape = re.search(r"\+ SHAPE (\S+)", part)
            shape = shape.group(1) if shape else ""
            rect = re.search(r"\+ RECT \S+\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", part)
            if rect:
                shapes.append((layer, shape, self.box(*rect.groups())))
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else self.um(x), last[1] if y == "*" else self.um(y)))
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 == y2:
                    shapes.append((layer, shape, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                else:
                    shapes.append((layer, shape, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
        return shapes

    def netlist(self, library):
        """Connectivity as a group_balance netlist."""
        netlist = group_balance.Netlist()
        netlist.outputs = library.outputs
        for name, (master, _, _) in self.components.items():
            netlist.master[name] = master
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    netlist.ports[pin] = net
                else:
                    netlist.connect(inst, pin, net)
        return netlist


def overlap(a, b, margin=0.0):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Checks:
    def __init__(self, listed=()):
        self.failures = 0
        self.listed = set(listed)
        self.open = 0

    # A miss listed as open still prints FAIL but does not fail the run; a
    # listed check that passes fails it, so that its row is taken out.
    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if name in self.listed:
            self.listed.discard(name)
            if passed:
                print(f"FAIL {name}: passes but is listed as open")
                self.failures += 1
            else:
                print(f"OPEN {name}: listed as open")
                self.open += 1
        elif not passed:
            self.failures += 1
        return passed


# checks of this script listed as open (rows "floorplan:NAME reason")
def read_open(path):
    names = []
    with open(path) as rows:
        for row in rows:
            key = row.split("#", 1)[0].split()
            if key and key[0].startswith("floorplan:"):
                names.append(key[0].split(":", 1)[1])
    return names


def core_box(layout):
    rows = layout.rows
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))


def keepout_box(layout):
    boxes = [box for kind, box in layout.blockages if kind == "PLACEMENT"]
    return boxes[0] if len(boxes) == 1 else None


def check_utilization(checks, layout, library, synth_path):
    print("checking utilization at the floorplan")
    core = core_box(layout)
    keepout = keepout_box(layout)
    if keepout is None:
        return checks.result("utilization", False, "no single keep-out blockage to take out of the core")
    synthesized = group_balance.read_verilog(synth_path, library.outputs)
    cells = macros = 0.0
    for master in synthesized.master.values():
        if master not in library.size:
            raise ValueError(f"no LEF for {master}")
        width, height = library.size[master]
        if library.kind.get(master) == "BLOCK":
            macros += width * height
        elif library.kind.get(master) == "CORE":
            cells += width * height
    free = area(core) - area(keepout)
    share = (cells + macros) / free
    placed = sum(area(box) for master, box, _ in layout.components.values()
                 if library.kind.get(master) in ("CORE", "BLOCK") and overlap(box, core))
    checks.result("utilization",
                  abs(share - UTILIZATION) <= UTILIZATION_BAND,
                  f"{100 * share:.2f}% of {free:.0f} um2 outside the keep-out at the floorplan "
                  f"(cells {cells:.0f}, memories {macros:.0f} um2); {100 * placed / free:.2f}% placed")


def check_outline(checks, layout):
    print("checking the frozen outline")
    die = layout.die
    core = core_box(layout)

    def same(box, frozen):
        return all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(box, frozen))

    def text(box):
        return "(" + ", ".join(f"{value:.2f}" for value in box) + ")"

    checks.result("die outline", same(die, DIE_BOX), f"die {text(die)}, frozen {text(DIE_BOX)}")
    checks.result("core outline", same(core, CORE_BOX), f"core {text(core)} from the rows, frozen {text(CORE_BOX)}")


def check_keepout(checks, layout, library):
    print("checking the keep-out")
    core = core_box(layout)
    keepout = keepout_box(layout)
    if keepout is None:
        return checks.result("keep-out", False, "expected exactly one placement blockage")
    width, height = keepout[2] - keepout[0], keepout[3] - keepout[1]
    corner = abs(keepout[0] - core[0]) < 0.01 and abs(keepout[3] - core[3]) < 0.01
    checks.result("keep-out size and place", corner and width >= KEEPOUT - 0.01 and height >= KEEPOUT - 0.01
                  and width < KEEPOUT + 5 and height < KEEPOUT + 5,
                  f"{width:.2f} x {height:.2f} um at ({keepout[0]:.2f}, {keepout[1]:.2f}), "
                  f"{'at' if corner else 'not at'} the north-west corner of the core")
    rows = [row for row in layout.rows if overlap(row, keepout, 0.01)]
    checks.result("keep-out rows", not rows, f"{len(rows)} rows cross it")
    cells = [name for name, (master, box, _) in layout.components.items()
             if library.kind.get(master) in ("CORE", "BLOCK") and overlap(box, keepout, 0.01)]
    checks.result("keep-out cells", not cells, f"{len(cells)} cells in it" + (f", such as {cells[0]}" if cells else ""))
    blocked = {kind for kind, box in layout.blockages
               if kind != "PLACEMENT" and box == keepout}
    routing = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    missing = [layer for layer in routing if layer not in blocked]
    checks.result("keep-out routing blockage", not missing,
                  "every routing layer blocked" if not missing else f"no blockage on {missing}")
    wires = [net for net, shapes in layout.signal_wires.items()
             if any(overlap(box, keepout) for _, _, box in shapes)]
    checks.result("keep-out signal wires", not wires, f"{len(wires)} signal nets cross it")
    strays = [(net, layer) for net, shapes in layout.special.items() for layer, _, box in shapes
              if overlap(box, keepout) and (net not in ("VDD", "VSS") or layer not in RING_LAYERS)]
    checks.result("keep-out supply straps", not strays,
                  "only TopMetal supply straps cross it" if not strays else f"{len(strays)} other shapes, such as {strays[0]}")


def side_of(box, die):
    if box[3] <= PAD_DEPTH + 1:
        return "S"
    if box[1] >= die[3] - PAD_DEPTH - 1:
        return "N"
    if box[2] <= PAD_DEPTH + 1:
        return "W"
    if box[0] >= die[2] - PAD_DEPTH - 1:
        return "E"
    return None


def check_pads(checks, layout, library, netlist):
    print("checking the pad ring")
    die = layout.die
    found = defaultdict(list)
    supplies = defaultdict(lambda: defaultdict(int))
    supply_pads = []
    for name, (master, box, _) in layout.components.items():
        if master in SUPPLY_MASTERS:
            side = side_of(box, die)
            supplies[side][SUPPLY_MASTERS[master]] += 1
            supply_pads.append((name, master, box, side))
    for port, net in netlist.ports.items():
        if port in SUPPLY_MASTERS.values():
            continue
        pads = [inst for inst, pin in netlist.nets.get(net, [])
                if pin == "pad" and netlist.master[inst].startswith("sg13g2_IOPad")]
        if len(pads) != 1:
            checks.result(f"pad of {port}", False, f"{len(pads)} pads on the port")
            continue
        box = layout.components[pads[0]][1]
        found[side_of(box, die)].append((port, box))
    middle = (die[1] + die[3]) / 2
    for side, (ports, kinds) in PAD_PLAN.items():
        placed = sorted(port for port, _ in found[side])
        wrong = sorted(set(placed) ^ set(ports))
        checks.result(f"pads {side} signals", not wrong,
                      f"{len(placed)} as planned" if not wrong else f"misplaced {wrong[:6]}")
        kinds_found = {kind: supplies[side][kind] for kind in kinds}
        checks.result(f"pads {side} supplies", kinds_found == kinds, f"{kinds_found}")
        total = len(placed) + sum(kinds_found.values())
        checks.result(f"pads {side} count", total == PAD_COUNTS[side], f"{total} of {PAD_COUNTS[side]}")
    for half, ports in HALVES.items():
        wrong = [port for side in "WE" for port, box in found[side] if port in ports
                 and ((box[1] + box[3]) / 2 < middle) != (half == "low")]
        checks.result(f"pads in the {'south' if half == 'low' else 'north'} half", not wrong,
                      f"{len(ports)} ports" if not wrong else f"outside: {wrong}")

    fillers = [box for master, box, _ in layout.components.values() if master == "sg13g2_Filler200"]
    lonely = []
    for name, master, box, side in supply_pads:
        if side in "SN":
            left = (box[0] - 1, box[1], box[0], box[3])
            right = (box[2], box[1], box[2] + 1, box[3])
        else:
            left = (box[0], box[1] - 1, box[2], box[1])
            right = (box[0], box[3], box[2], box[3] + 1)
        for edge in (left, right):
            if not any(all(abs(a - b) < 0.01 for a, b in zip(edge, filler)) for filler in fillers):
                lonely.append(name)
    checks.result("supply pad fillers", not lonely and len(supply_pads) == 16,
                  f"{len(supply_pads)} supply pads, each between 1 um fillers" if not lonely
                  else f"missing a 1 um filler beside {sorted(set(lonely))}")
    corners = [name for name, (master, _, _) in layout.components.items() if master == "sg13g2_Corner"]
    checks.result("pad corners", len(corners) == 4, f"{len(corners)} corner cells")


def check_macros(checks, layout, library, seam_gap):
    print("checking the memory block")
    core = core_box(layout)
    memories = {}
    for name, (master, box, orient) in layout.components.items():
        if library.kind.get(master) == "BLOCK":
            match = re.search(r"g_memory\[(\d+)\]", name)
            memories[int(match.group(1)) if match else name] = (box, orient)
    if sorted(memories) != list(range(8)):
        return checks.result("memories", False, f"found {sorted(memories, key=str)}, expected 0 to 7")
    inside = all(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
                 for box, _ in memories.values())
    checks.result("memories inside the core", inside, "all eight" if inside else "some outside")
    columns = sorted({round(box[0], 3) for box, _ in memories.values()})
    if len(columns) != 2:
        return checks.result("memory columns", False, f"{len(columns)} columns")
    plan = {0: [0, 1, 4, 5], 1: [2, 3, 6, 7]}
    for column, x in enumerate(columns):
        stack = sorted((box[1], index) for index, (box, _) in memories.items() if round(box[0], 3) == x)
        order = [index for _, index in stack]
        checks.result(f"memory column {column} order", order == plan[column],
                      f"memories bottom to top {order}, planned {plan[column]}")
        orients = [memories[index][1] for index in order]
        checks.result(f"memory column {column} orientation", orients == ["N", "FS", "N", "FS"],
                      f"{orients}: R0 and MX back to back in each pair")
        boxes = [memories[index][0] for index in order]
        gaps = [boxes[level + 1][1] - boxes[level][3] for level in range(3)]
        # back-to-back pairs stand at least the seam gap apart and at most
        # 0.5 um more; the channel between the pairs is as planned
        pairs = all(seam_gap - 0.001 <= gaps[level] <= seam_gap + 0.5 for level in (0, 2))
        checks.result(f"memory column {column} stack", pairs and abs(gaps[1] - CHANNEL) < 0.01,
                      f"gaps {[round(gap, 3) for gap in gaps]} um; the pairs need {seam_gap:.3f} um "
                      f"at their seam, the channel {CHANNEL:.0f} um")
    left = [box for box, _ in memories.values() if round(box[0], 3) == columns[0]]
    right = [box for box, _ in memories.values() if round(box[0], 3) == columns[1]]
    gap = right[0][0] - left[0][2]
    checks.result("memory column gap", abs(gap - COLUMN_GAP) < 0.01, f"{gap:.2f} um")
    # every pin edge must face open space, not another memory
    blocked = []
    for index, (box, orient) in memories.items():
        if orient == "N":
            face = (box[0], box[1] - COLUMN_GAP, box[2], box[1])
        else:
            face = (box[0], box[3], box[2], box[3] + COLUMN_GAP)
        if any(overlap(face, other) for other_index, (other, _) in memories.items() if other_index != index):
            blocked.append(index)
    checks.result("memory pin edges", not blocked, "each faces a channel or the logic"
                  if not blocked else f"memories {blocked} face another memory")


def check_layers(checks, layout, settings):
    print("checking routing layers and the power grid")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    checks.result("routing layers", layers == SIGNAL_LAYERS, f"{layers[0]} to {layers[1]}")
    stray = [(net, layer) for net, shapes in layout.signal_wires.items() for layer, _, _ in shapes
             if layer in ("Metal1",)]
    checks.result("signal wiring layers", not stray, f"{len(stray)} signal wires on Metal1")
    grid = defaultdict(set)
    for net in ("VDD", "VSS"):
        for layer, shape, _ in layout.special[net]:
            grid[shape].add(layer)
    stripes = grid["STRIPE"] - {"Metal1"}
    checks.result("power grid layers", stripes == GRID_LAYERS, f"straps on {sorted(stripes)}")
    checks.result("power ring layers", grid["RING"] == RING_LAYERS, f"ring on {sorted(grid['RING'])}")
    checks.result("cell rails", grid["FOLLOWPIN"] == {"Metal1"}, f"rails on {sorted(grid['FOLLOWPIN'])}")


def check_feeds(checks, layout):
    print("checking the supply feeds")
    core = core_box(layout)
    die = layout.die
    fed = defaultdict(set)
    strays = []
    pads = {name: (master, box) for name, (master, box, _) in layout.components.items()
            if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")}
    for net in ("VDD", "VSS"):
        for layer, shape, box in layout.special[net]:
            outside = box[0] < core[0] - 40 or box[1] < core[1] - 40 or box[2] > core[2] + 40 \
                or box[3] > core[3] + 40
            if not outside or side_of(box, die) or box[0] < 0:
                continue
            feeding = [name for name, (master, pad) in pads.items()
                       if SUPPLY_MASTERS[master] == net and overlap(box, pad)]
            if feeding:
                fed[net].update(feeding)
            else:
                strays.append((net, layer, box))
    counts = {net: len(fed[net]) for net in ("VDD", "VSS")}
    checks.result("supply feeds", counts == {"VDD": 4, "VSS": 4} and not strays,
                  f"ring fed from {counts}" + (f", {len(strays)} other shapes toward the pads" if strays else ""))


def trace_back(netlist, net, through_buffers=True):
    """Driver of a net, looking back through buffers."""
    for _ in range(64):
        found = netlist.driver(net)
        if not found:
            return None
        inst, pin = found
        if through_buffers and re.match(r"sg13g2_buf_", netlist.master[inst]):
            net = netlist.pins[inst].get("A")
            continue
        return found
    return None


def check_scan(checks, layout, library):
    print("checking scan groups and chains")
    netlist = layout.netlist(library)
    groups, lost = group_balance.group_flops(netlist)
    balanced = group_balance.check_balance(groups, lost, report=lambda line: print("  " + line))
    checks.result("scan group balance", balanced, "each group a quarter of the flops within 5%")

    group_of = {inst: group for group, flops in groups.items() for inst in flops}
    scan_flops = {inst for inst, master in netlist.master.items() if master.startswith("sg13g2_sdf")}
    spares = set(group_balance.spare_flops(netlist))
    plain = [inst for inst, master in netlist.master.items()
             if group_balance.is_flop(master) and inst not in scan_flops
             and not group_balance.UNGROUPED.search(inst) and inst not in spares]
    spare_scan = [inst for inst in spares if inst in scan_flops]
    checks.result("scan flops", not plain and not spare_scan,
                  f"{len(scan_flops)} scan flops, {len(plain)} other flops"
                  + (f" such as {plain[0]}" if plain else "")
                  + f", {len(spares)} spare flops left plain"
                  + (f" but {len(spare_scan)} of them scan flops" if spare_scan else ""))

    successor = {}
    heads = {}
    for inst in scan_flops:
        net = netlist.pins[inst].get("SCD")
        found = trace_back(netlist, net) if net else None
        if not found:
            continue
        source, pin = found
        if source in scan_flops:
            successor[source] = inst
        elif pin == "p2c":
            port = next((port for port, port_net in netlist.ports.items()
                         if any(i == source for i, _ in netlist.nets.get(port_net, []))), None)
            heads[port] = inst
    chains = []
    seen = set()
    passed = True
    for chain in range(8):
        port = f"adc_data[{10 * (chain // 2) + chain % 2}]"
        inst = heads.get(port)
        members = []
        while inst and inst not in seen:
            seen.add(inst)
            members.append(inst)
            inst = successor.get(inst)
        chains.append(members)
        if not members:
            checks.result(f"scan chain {chain}", False, f"no chain starts at {port}")
            passed = False
            continue
        tx_net = netlist.ports.get(TX_PORTS[chain])
        pad = next((i for i, p in netlist.nets.get(tx_net, []) if p == "pad"), None)
        mux = trace_back(netlist, netlist.pins[pad].get("c2p")) if pad else None
        end = trace_back(netlist, netlist.pins[mux[0]].get("A1")) if mux else None
        wrong_group = [m for m in members if group_of.get(m) != chain // 2]
        ends_right = end is not None and end[0] == members[-1]
        synchronizer = ".stage1" in members[-1]
        ok = ends_right and not wrong_group and not synchronizer
        passed &= ok
        checks.result(f"scan chain {chain}", ok,
                      f"{len(members)} flops from {port} to {TX_PORTS[chain]}, group {chain // 2}"
                      + ("" if ends_right else ", does not end at its pad mux")
                      + (f", {len(wrong_group)} flops of other groups" if wrong_group else "")
                      + (", ends on a synchronizer's first stage" if synchronizer else ""))
    outside = len(scan_flops - seen)
    checks.result("scan chains cover the flops", outside == 0 and passed,
                  f"{len(seen)} of {len(scan_flops)} scan flops in 8 chains, two per group")
    enable = netlist.ports.get("scan_en")
    pad = next((i for i, p in netlist.nets.get(enable, []) if p == "pad"), None)
    core_net = netlist.pins[pad].get("p2c") if pad else None
    fanout = len(netlist.nets.get(core_net, [])) - 1
    checks.result("scan enable tree", 0 < fanout <= 16, f"the scan_en pad drives {fanout} pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the floorplan utilization")
    parser.add_argument("--config", required=True, help="layout settings (make include)")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    parser.add_argument("--sram-gds", required=True, help="the memory's GDS, for the seam gap")
    parser.add_argument("--sram-lef", required=True, help="the memory's LEF, for the seam gap")
    parser.add_argument("--rules", required=True, help="the kit's rule table, for the seam gap")
    parser.add_argument("--sram", required=True, help="the memory's macro name")
    parser.add_argument("--open", help="list of open items, whose floorplan:NAME rows name missed checks")
    args = parser.parse_args()
    checks = Checks(read_open(args.open) if args.open else ())
    try:
        library = Library(args.lef)
        print(f"reading {args.def_path}")
        layout = Layout(args.def_path, library)
        checks.result("placement", layout.unplaced == 0, f"{len(layout.components)} placed, "
                      f"{layout.unplaced} unplaced")
        settings = read_settings(args.config)
        seam_gap = sram_seam.derive_gap(args.sram_gds, args.sram_lef, args.rules, args.sram)
        check_outline(checks, layout)
        check_utilization(checks, layout, library, args.netlist)
        check_keepout(checks, layout, library)
        check_pads(checks, layout, library, layout.netlist(library))
        check_macros(checks, layout, library, seam_gap)
        check_layers(checks, layout, settings)
        check_feeds(checks, layout)
        check_scan(checks, layout, library)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL floorplan check could not run: {error!r}")
        return 2
    for name in sorted(checks.listed):
        print(f"FAIL {name}: listed as open, but no such check ran")
        checks.failures += 1
    verdict = "FAIL" if checks.failures else "OPEN" if checks.open else "PASS"
    print(f"floorplan check: {verdict} ({checks.failures} failures, {checks.open} listed as open)")
    return 0 if checks.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
