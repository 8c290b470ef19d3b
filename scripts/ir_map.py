"""Drop maps"""

import csv
import struct
import zlib

MAP_SIZE = 560
MARGIN = 12
TITLE = 48
BAR_WIDTH = 18
BIN = 4
LEVELS = 64
TEXT_SCALE = 2

# viridis end and middle points
ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
WHITE, CORE, PAD, RAIL_PAD, BLACK, OVER, MARK = range(LEVELS, LEVELS + 7)
FIXED = [(255, 255, 255), (236, 236, 236), (176, 176, 176), (40, 40, 40), (0, 0, 0), (215, 25, 28), (255, 0, 255)]

GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": ".###. #.... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ....# .###.",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "%": "##..# ##..# ...#. ..#.. .#... #..## #..##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "-": "..... ..... ..... .###. ..... ..... .....",
    " ": "..... ..... ..... ..... ..... ..... .....",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# ##.## #...#",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .#### #...# #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
}


def palette():
    colours = []
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(ANCHORS) - 1)
        index = min(int(position), len(ANCHORS) - 2)
        part = position - index
        low, high = ANCHORS[index], ANCHORS[index + 1]
        colours.append(tuple(round(a + (b - a) * part) for a, b in zip(low, high)))
    return colours + FIXED


def write_png(path, pixels, colours):
    """An 8-bit indexed PNG of rows of palette indices."""
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\0" + bytes(row) for row in pixels)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in colours)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [bytearray([WHITE]) * width for _ in range(height)]

    def fill(self, left, top, right, bottom, index):
        left, right = max(0, int(left)), min(self.width, int(right))
        for row in range(max(0, int(top)), min(self.height, int(bottom))):
            self.pixels[row][left:right] = bytes([index]) * max(0, right - left)

    def frame(self, left, top, right, bottom, index, width=1):
        self.fill(left, top, right, top + width, index)
        self.fill(left, bottom - width, right, bottom, index)
        self.fill(left, top, left + width, bottom, index)
        self.fill(right - width, top, right, bottom, index)

    def text(self, x, y, words, index=BLACK):
        for character in words:
            rows = GLYPHS[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + column * TEXT_SCALE, y + row * TEXT_SCALE,
                                  x + (column + 1) * TEXT_SCALE, y + (row + 1) * TEXT_SCALE, index)
            x += 6 * TEXT_SCALE


def text_width(words):
    return 6 * TEXT_SCALE * len(words)


def draw(path, voltage_file, cells, die, core, net, volts, feeds, worst, titles, scale_mv):
    """Colour every loaded instance by its drop, from 0 to scale_mv, over the die outline.

    cells is {name: (master, class, signals, watts, box)}, die and core are boxes and feeds and worst
    points, all in um."""
    ground = net != "VDD"
    drops = {}
    with open(voltage_file) as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            name = row["Instance"].replace("\\", "")
            if name in cells and cells[name][2]:
                voltage = float(row["Voltage"])
                drops[name] = max(drops.get(name, 0.0), 1e3 * (voltage if ground else volts - voltage))

    scale = MAP_SIZE / max(die[2] - die[0], die[3] - die[1])
    width = MARGIN + MAP_SIZE + 16 + BAR_WIDTH + 8 + text_width("00 mV") + MARGIN
    height = TITLE + MAP_SIZE + MARGIN
    canvas = Canvas(width, height)

    def column(x):
        return MARGIN + (x - die[0]) * scale

    def row(y):
        return TITLE + (die[3] - y) * scale

    def level(drop):
        return OVER if drop > scale_mv else max(0, min(LEVELS - 1, int(drop / scale_mv * LEVELS)))

    def box_on_canvas(box):
        return column(box[0]), row(box[3]), column(box[2]) + 1, row(box[1]) + 1

    # core, pads and memories
    canvas.fill(*box_on_canvas(core), CORE)
    rail_pads = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}[net]
    for name, (master, kind, _, _, box) in cells.items():
        if kind.startswith("PAD"):
            canvas.fill(*box_on_canvas(box), RAIL_PAD if master == rail_pads else PAD)

    # cells, the worst drop in each bin of BIN by BIN pixels
    bins = {}
    for name, drop in drops.items():
        _, kind, _, _, box = cells[name]
        if kind.startswith("CORE"):
            key = (int(column((box[0] + box[2]) / 2)) // BIN, int(row((box[1] + box[3]) / 2)) // BIN)
            bins[key] = max(bins.get(key, 0), drop)
    for (x, y), drop in bins.items():
        canvas.fill(BIN * x, BIN * y, BIN * (x + 1), BIN * (y + 1), level(drop))
    for name, drop in drops.items():
        _, kind, _, _, box = cells[name]
        if kind.startswith("BLOCK"):
            canvas.fill(*box_on_canvas(box), level(drop))
            canvas.frame(*box_on_canvas(box), BLACK)
    canvas.frame(*box_on_canvas(die), BLACK, 2)

    # feed points and the worst place
    for x, y in feeds:
        canvas.fill(column(x) - 5, row(y) - 5, column(x) + 6, row(y) + 6, BLACK)
        canvas.fill(column(x) - 3, row(y) - 3, column(x) + 4, row(y) + 4, WHITE)
    x, y = column(worst[0]), row(worst[1])
    canvas.fill(x - 12, y - 1, x + 13, y + 2, MARK)
    canvas.fill(x - 1, y - 12, x + 2, y + 13, MARK)

    # titles and colour bar
    canvas.text(MARGIN, 6, titles[0])
    canvas.text(MARGIN, 6 + 10 * TEXT_SCALE, titles[1])
    left = MARGIN + MAP_SIZE + 16
    for step in range(MAP_SIZE):
        canvas.fill(left, TITLE + step, left + BAR_WIDTH, TITLE + step + 1,
                    min(LEVELS - 1, (MAP_SIZE - 1 - step) * LEVELS // MAP_SIZE))
    canvas.frame(left, TITLE, left + BAR_WIDTH, TITLE + MAP_SIZE, BLACK)
    for tick in range(5):
        y = TITLE + MAP_SIZE - tick * (MAP_SIZE - 1) / 4
        canvas.fill(left + BAR_WIDTH, y - 1, left + BAR_WIDTH + 5, y + 1, BLACK)
        canvas.text(left + BAR_WIDTH + 8, min(TITLE + MAP_SIZE - 14, max(TITLE, y - 7)),
                    f"{scale_mv * tick / 4:g}")
    canvas.text(left, 6 + 10 * TEXT_SCALE, "mV")
    write_png(path, canvas.pixels, palette())
