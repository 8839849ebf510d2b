#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop maps of both rails
# ============================================================================

import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

from layout_file import Layout, LayoutError

RAILS        = ("VDD", "VSS")
SUPPLY_V     = 0.7
POWER_SCALE  = 1.25
LIMIT_PCT    = 3.0
BIN_UM       = 2.0
HEADER       = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PAD_LAYER    = "M9"
BUMP_PIN     = re.compile(r"(VDD|VSS)_bump_\d+")

CANVAS       = 600
MAP_LEFT     = 60
MAP_TOP      = 46
MAP_SIZE     = 480
SCALE_TOP    = 542
SCALE_HEIGHT = 12
SCALE_STEPS  = (0.5, 1.0, 2.0, 5.0, 10.0, 20.0, 50.0)
SCALE_TICKS  = 6

WHITE        = (255, 255, 255)
BLACK        = (0, 0, 0)
NO_DATA      = (214, 214, 214)
MACRO        = (20, 20, 20)
TEXT         = (20, 20, 20)
FAINT        = (110, 110, 110)
MARKER       = (230, 0, 200)

# Colour ramp from low to high drop
RAMP         = [(0.00, (55, 75, 185)), (0.25, (55, 155, 225)), (0.50, (95, 200, 120)),
                (0.75, (245, 205, 60)), (1.00, (210, 35, 30))]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Voltage files
# ----------------------------------------------------------------------------
def read_voltages(path, rail):
    """Drop at the virus power of every terminal in the file, with its place and instance."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    xs, ys, drops, instances = [], [], [], []
    with path.open() as lines:
        header = lines.readline().rstrip("\r\n")
        if [field.strip() for field in header.split(",")] != HEADER:
            raise InputError(f"{path} line 1: header is not {','.join(HEADER)}")
        for number, line in enumerate(lines, start=2):
            line = line.rstrip("\r\n")
            if not line:
                continue
            fields = line.split(",")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError(f"{len(fields)} fields")
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError("not a finite number")
                if fields[1] != rail:
                    raise ValueError(f"terminal {fields[1]} is not on {rail}")
            except ValueError as error:
                raise InputError(f"{path} line {number}: cannot parse '{line}' ({error})") from None
            xs.append(x)
            ys.append(y)
            drops.append(SUPPLY_V - volts if rail == "VDD" else volts)
            instances.append(fields[0])
    if not drops:
        raise InputError(f"{path}: no points on {rail}")
    return np.array(xs), np.array(ys), np.array(drops), instances


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_def_head(path):
    """The DEF up to the end of its PINS section, which holds all that the map draws."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    kept = []
    with path.open() as lines:
        for line in lines:
            kept.append(line)
            if line.startswith("END PINS"):
                break
    return "".join(kept)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"{path}: no such file")
        text = path.read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    return sizes


def orient_point(x, y, orient):
    turned = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
              "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x)}
    if orient not in turned:
        raise InputError(f"unknown orientation {orient}")
    return turned[orient]


def notch_of(outline):
    """The empty northeast part of the L's bounding box."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    inner = [(x, y) for x, y in outline if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(inner) != 1:
        return None
    return inner[0][0], inner[0][1], max(xs), max(ys)


def read_layout(def_path, lef_paths):
    text = read_def_head(def_path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not area:
        raise InputError(f"{def_path}: no UNITS or DIEAREA statement")
    dbu = float(units[1])
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area[1])]

    # L outline
    # A DIEAREA given as a box stands for the L whose northeast quarter is the notch.
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
        points = [(x0, y0), (x1, y0), (x1, ym), (xm, ym), (xm, y1), (x0, y1)]
    if len(points) < 3:
        raise InputError(f"{def_path}: DIEAREA is neither a box nor a polygon")

    # Macros
    sizes = read_macro_sizes(lef_paths)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = section[1] if section else ""
    macros = []
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(fakeram\S*)(.*?);", components, re.M | re.S):
        place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not place:
            raise InputError(f"{def_path}: macro {name} is not placed")
        if master not in sizes:
            raise InputError(f"macro {master} has no SIZE in the LEF files given")
        width, height = sizes[master]
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place[1]) / dbu, int(place[2]) / dbu
        macros.append((x, y, x + width, y + height))

    # Bump pads
    pads = {rail: [] for rail in RAILS}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section[1] if section else "", re.M | re.S):
        rail = BUMP_PIN.fullmatch(name)
        if not rail:
            continue
        boxes = []
        for port in re.split(r"\+\s*PORT\b", body):
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            origin_x, origin_y = int(place[1]), int(place[2])
            pattern = r"\+\s*LAYER\s+(\S+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
            for layer, *corners in re.findall(pattern, port):
                if layer != PAD_LAYER:
                    continue
                ax, ay = orient_point(int(corners[0]), int(corners[1]), place[3])
                bx, by = orient_point(int(corners[2]), int(corners[3]), place[3])
                boxes.append(((origin_x + min(ax, bx)) / dbu, (origin_y + min(ay, by)) / dbu,
                              (origin_x + max(ax, bx)) / dbu, (origin_y + max(ay, by)) / dbu))
        if not boxes:
            raise InputError(f"{def_path}: bump pin {name} has no {PAD_LAYER} box")
        pads[rail[1]].append(boxes)
    for rail in RAILS:
        if not pads[rail]:
            raise InputError(f"{def_path}: no {rail}_bump_N pins")
    return points, macros, pads


def check_layout(layout_path, def_path, outline, pads):
    """The DEF's box and its count of pads on each rail against a layout file, if one is given."""
    try:
        layout = Layout(layout_path)
        if not layout.given:
            return
        count = layout.pads_per_rail
    except LayoutError as error:
        raise InputError(str(error)) from None
    width = max(x for x, _ in outline) - min(x for x, _ in outline)
    height = max(y for _, y in outline) - min(y for _, y in outline)
    if abs(width - layout.width) > 1e-6 or abs(height - layout.width) > 1e-6:
        raise InputError(f"{def_path}: the die is {width:g} x {height:g} um, the layout's box {layout.width:g} um "
                         f"square")
    for rail in RAILS:
        if len(pads[rail]) != count:
            raise InputError(f"{def_path}: {len(pads[rail])} {rail}_bump_N pins, the layout gives {count} a rail")


def pad_square(boxes):
    """The pad over a pin's M9 boxes, which are the straps clipped to it."""
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    side = max(x1 - x0, y1 - y0)
    xc, yc = (x0 + x1) / 2, (y0 + y1) / 2
    return xc - side / 2, yc - side / 2, xc + side / 2, yc + side / 2


def inside(polygon, xs, ys):
    """Even-odd test of many points against one polygon."""
    result = np.zeros(xs.shape, dtype=bool)
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ay == by:
            continue
        crosses = (ys >= min(ay, by)) & (ys < max(ay, by))
        at_x = ax + (ys - ay) * (bx - ax) / (by - ay)
        result ^= crosses & (xs < at_x)
    return result


# ----------------------------------------------------------------------------
# Bitmap font
# ----------------------------------------------------------------------------
# Glyphs are five columns wide. Rows 0 to 6 stand on the baseline, rows 7 and 8 hang below it.
GLYPHS = {
    " ": ". . . . . . .",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# .#.#. .#.#. ..#.. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# .#### ....# #...# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# ####. #.... #.... #....",
    "q": "..... ..... .#### #...# #...# .#### ....# ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# .#### ....# #...# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "-": "..... ..... ..... .###. ..... ..... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
    "/": "....# ....# ...#. ..#.. .#... #.... #....",
    "_": "..... ..... ..... ..... ..... ..... #####",
}
GLYPH_MASKS = {char: np.array([[cell == "#" for cell in row.ljust(5, ".")] for row in rows.split()], dtype=bool)
               for char, rows in GLYPHS.items()}


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------
class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(self, x0, y0, x1, y1, colour):
        height, width = self.pixels.shape[:2]
        x0, x1 = max(0, int(round(x0))), min(width, int(round(x1)))
        y0, y1 = max(0, int(round(y0))), min(height, int(round(y1)))
        if x0 < x1 and y0 < y1:
            self.pixels[y0:y1, x0:x1] = colour

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def line(self, ax, ay, bx, by, colour, width=2):
        steps = int(max(abs(bx - ax), abs(by - ay))) + 1
        for x, y in zip(np.linspace(ax, bx, steps), np.linspace(ay, by, steps)):
            self.fill(x - width / 2, y - width / 2, x + width / 2, y + width / 2, colour)

    def ring(self, xc, yc, radius, colour, width=2):
        rows, cols = np.ogrid[:self.pixels.shape[0], :self.pixels.shape[1]]
        distance = np.hypot(cols - xc, rows - yc)
        self.pixels[(distance >= radius - width / 2) & (distance <= radius + width / 2)] = colour

    @staticmethod
    def text_width(text, scale):
        return (6 * len(text) - 1) * scale

    def text(self, x, y, text, colour, scale=2, anchor="left"):
        """Draw text with the top of its capitals at y."""
        if anchor == "centre":
            x -= self.text_width(text, scale) / 2
        elif anchor == "right":
            x -= self.text_width(text, scale)
        x, y = int(round(x)), int(round(y))
        for char in text:
            mask = np.kron(GLYPH_MASKS[char], np.ones((scale, scale), dtype=bool))
            height, width = self.pixels.shape[:2]
            rows, cols = min(mask.shape[0], height - y), min(mask.shape[1], width - x)
            if rows > 0 and cols > 0 and x >= 0 and y >= 0:
                self.pixels[y:y + rows, x:x + cols][mask[:rows, :cols]] = colour
            x += 6 * scale

    def save_png(self, path):
        height, width = self.pixels.shape[:2]
        rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), self.pixels.reshape(height, width * 3)], axis=1)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def ramp_colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    stops = np.array([stop for stop, _ in RAMP])
    colours = np.array([colour for _, colour in RAMP], dtype=float)
    channels = [np.interp(fraction, stops, colours[:, channel]) for channel in range(3)]
    return np.stack(channels, axis=-1).round().astype(np.uint8)


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
def draw_map(rail, points, drops_mv, worst, layout, path):
    outline, macros, pads = layout
    xs, ys = points
    die_x0 = min(x for x, _ in outline)
    die_y0 = min(y for _, y in outline)
    die_x1 = max(x for x, _ in outline)
    die_y1 = max(y for _, y in outline)
    px_per_um = MAP_SIZE / max(die_x1 - die_x0, die_y1 - die_y0)

    def to_px(x, y):
        return MAP_LEFT + (x - die_x0) * px_per_um, MAP_TOP + (die_y1 - y) * px_per_um

    # Worst drop in each bin
    # The bin is rounded to a whole number of pixels, so that every bin is drawn the same size.
    bin_px = max(1, round(BIN_UM * px_per_um))
    bin_um = bin_px / px_per_um
    columns = math.ceil((die_x1 - die_x0) / bin_um - 1e-9)
    rows = math.ceil((die_y1 - die_y0) / bin_um - 1e-9)
    column = np.clip(((xs - die_x0) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((die_y1 - ys) / bin_um).astype(int), 0, rows - 1)
    grid = np.full(rows * columns, -np.inf)
    np.maximum.at(grid, row * columns + column, drops_mv)
    grid = grid.reshape(rows, columns)

    # Scale from zero to the limit, or further if a drop passes it
    limit_mv = LIMIT_PCT / 100 * SUPPLY_V * 1000
    needed_pct = max(LIMIT_PCT, worst["pct"])
    for step_pct in SCALE_STEPS:
        top_pct = max(step_pct, math.ceil(needed_pct / step_pct - 1e-9) * step_pct)
        if top_pct / step_pct <= SCALE_TICKS:
            break
    top_mv = top_pct / 100 * SUPPLY_V * 1000

    # Heat, grey where the L holds no terminal
    centre_x = die_x0 + (np.arange(columns) + 0.5) * bin_um
    centre_y = die_y1 - (np.arange(rows) + 0.5) * bin_um
    grid_x, grid_y = np.meshgrid(centre_x, centre_y)
    within = inside(outline, grid_x, grid_y)
    colours = np.empty((rows, columns, 3), dtype=np.uint8)
    colours[:] = WHITE
    colours[within] = NO_DATA
    filled = np.isfinite(grid)
    colours[filled] = ramp_colour(grid[filled] / top_mv)
    canvas = Canvas(CANVAS, CANVAS)
    block = np.kron(colours, np.ones((bin_px, bin_px, 1), dtype=np.uint8))
    height = min(block.shape[0], CANVAS - MAP_TOP)
    width = min(block.shape[1], CANVAS - MAP_LEFT)
    canvas.pixels[MAP_TOP:MAP_TOP + height, MAP_LEFT:MAP_LEFT + width] = block[:height, :width]

    # Macros, outline and pads
    for x0, y0, x1, y1 in macros:
        left, top = to_px(x0, y1)
        right, bottom = to_px(x1, y0)
        canvas.frame(left, top, right, bottom, MACRO, 1)
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        canvas.line(*to_px(ax, ay), *to_px(bx, by), BLACK, 2)
    for boxes in pads[rail]:
        for x0, y0, x1, y1 in boxes:
            left, top = to_px(x0, y1)
            right, bottom = to_px(x1, y0)
            canvas.frame(left, top, right, bottom, WHITE, 1)
        x0, y0, x1, y1 = pad_square(boxes)
        left, top = to_px(x0, y1)
        right, bottom = to_px(x1, y0)
        canvas.frame(left - 1, top - 1, right + 1, bottom + 1, BLACK, 1)
        canvas.frame(left, top, right, bottom, WHITE, 2)
        canvas.frame(left + 2, top + 2, right - 2, bottom - 2, BLACK, 1)

    # Axes in um
    for tick in range(0, int(max(die_x1, die_y1)) + 1, 50):
        if die_x0 <= tick <= die_x1:
            x, y = to_px(tick, die_y0)
            canvas.fill(x - 0.5, y + 1, x + 0.5, y + 5, FAINT)
            canvas.text(x, y + 7, str(tick), FAINT, 1, "centre")
        if die_y0 <= tick <= die_y1:
            x, y = to_px(die_x0, tick)
            canvas.fill(x - 5, y - 0.5, x - 1, y + 0.5, FAINT)
            canvas.text(x - 8, y - 3, str(tick), FAINT, 1, "right")
    x, y = to_px(die_x1, die_y0)
    canvas.text(x, y + 7, "um", FAINT, 1, "right")

    # Worst point
    x, y = to_px(worst["x"], worst["y"])
    canvas.ring(x, y, 8, WHITE, 4)
    canvas.ring(x, y, 8, MARKER, 2)
    canvas.fill(x - 1, y - 1, x + 1, y + 1, MARKER)
    label = f"{worst['mv']:.1f} mV"
    label_width = Canvas.text_width(label, 2)
    label_x = x + 14 if x + 14 + label_width + 4 <= MAP_LEFT + MAP_SIZE else x - 14 - label_width
    label_y = min(max(y - 7, MAP_TOP + 4), MAP_TOP + MAP_SIZE - 18)
    canvas.fill(label_x - 3, label_y - 3, label_x + label_width + 3, label_y + 17, WHITE)
    canvas.frame(label_x - 3, label_y - 3, label_x + label_width + 3, label_y + 17, MARKER, 1)
    canvas.text(label_x, label_y, label, TEXT, 2)

    # Legend in the notch
    notch = notch_of(outline)
    if notch:
        left, top = to_px(notch[0], notch[3])
        right, bottom = to_px(notch[2], notch[1])
        x, y = left + 18, top + 24
        canvas.text(x, y, "notch", FAINT, 2)
        y += 34
        canvas.fill(x, y, x + 14, y + 14, BLACK)
        canvas.fill(x + 1, y + 1, x + 13, y + 13, WHITE)
        canvas.fill(x + 3, y + 3, x + 11, y + 11, BLACK)
        canvas.fill(x + 4, y + 4, x + 10, y + 10, NO_DATA)
        canvas.text(x + 22, y, f"{rail} bump pad", TEXT, 2)
        y += 26
        canvas.text(x + 22, y, f"and {PAD_LAYER} straps", TEXT, 2)
        y += 30
        canvas.frame(x, y, x + 14, y + 14, MACRO, 1)
        canvas.text(x + 22, y, "SRAM macro", TEXT, 2)
        y += 30
        canvas.fill(x, y, x + 14, y + 14, NO_DATA)
        canvas.text(x + 22, y, "no terminal", TEXT, 2)
        y += 30
        canvas.ring(x + 7, y + 7, 6, MARKER, 2)
        canvas.text(x + 22, y, "worst point", TEXT, 2)

    # Colour scale
    bar_left, bar_right = MAP_LEFT, MAP_LEFT + MAP_SIZE
    steps = np.linspace(0.0, 1.0, bar_right - bar_left)
    canvas.pixels[SCALE_TOP:SCALE_TOP + SCALE_HEIGHT, bar_left:bar_right] = ramp_colour(steps)[np.newaxis, :, :]
    canvas.frame(bar_left - 1, SCALE_TOP - 1, bar_right + 1, SCALE_TOP + SCALE_HEIGHT + 1, BLACK, 1)
    for index in range(int(round(top_pct / step_pct)) + 1):
        pct = index * step_pct
        x = bar_left + (bar_right - bar_left) * pct / top_pct
        canvas.fill(x - 0.5, SCALE_TOP + SCALE_HEIGHT, x + 0.5, SCALE_TOP + SCALE_HEIGHT + 4, BLACK)
        canvas.text(x, SCALE_TOP + SCALE_HEIGHT + 7, f"{pct / 100 * SUPPLY_V * 1000:.1f}", TEXT, 2, "centre")
        canvas.text(x, SCALE_TOP + SCALE_HEIGHT + 26, f"{pct:.1f}", TEXT, 2, "centre")
    if top_mv > limit_mv:
        x = bar_left + (bar_right - bar_left) * limit_mv / top_mv
        canvas.fill(x - 1, SCALE_TOP - 4, x + 1, SCALE_TOP + SCALE_HEIGHT + 4, BLACK)
    canvas.text(bar_right + 30, SCALE_TOP + SCALE_HEIGHT + 7, "mV", TEXT, 2)
    canvas.text(bar_right + 30, SCALE_TOP + SCALE_HEIGHT + 26, "%", TEXT, 2)

    # Titles
    canvas.text(CANVAS / 2, 6, f"{rail} static IR drop at {POWER_SCALE:g} x virus power", TEXT, 2, "centre")
    canvas.text(CANVAS / 2, 25, f"worst {worst['mv']:.1f} mV, {worst['pct']:.2f}%, "
                f"at ({worst['x']:.1f}, {worst['y']:.1f}) um", TEXT, 2, "centre")
    canvas.save_png(path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of both rails at 1.25 times the virus power.")
    parser.add_argument("--ir", type=Path, required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEF files of the SRAM macros")
    parser.add_argument("--out", type=Path, required=True, help="folder for ir_map_vdd.png and ir_map_vss.png")
    parser.add_argument("--layout", type=Path, help="layout file of the configuration")
    args = parser.parse_args()

    try:
        layout = read_layout(args.def_path, args.lef)
        check_layout(args.layout, args.def_path, layout[0], layout[2])
        voltages = {rail: read_voltages(args.ir / f"{rail}.voltage.csv", rail) for rail in RAILS}
        die_x0, die_y0 = (min(corner) for corner in zip(*layout[0]))
        die_x1, die_y1 = (max(corner) for corner in zip(*layout[0]))
        for rail, (xs, ys, _, instances) in voltages.items():
            outside = (xs < die_x0 - 1) | (xs > die_x1 + 1) | (ys < die_y0 - 1) | (ys > die_y1 + 1)
            if outside.any():
                index = int(np.argmax(outside))
                raise InputError(f"{rail} terminal of {instances[index]} at ({xs[index]:.2f}, {ys[index]:.2f}) "
                                 f"lies outside the die of {args.def_path}")
        args.out.mkdir(parents=True, exist_ok=True)
    except (InputError, OSError) as error:
        print(f"ir_map: error: {error}", file=sys.stderr)
        return 1

    limit_mv = LIMIT_PCT / 100 * SUPPLY_V * 1000
    for rail in RAILS:
        xs, ys, drops, instances = voltages[rail]
        drops_mv = drops * POWER_SCALE * 1000
        index = int(np.argmax(drops_mv))
        worst = {"mv": drops_mv[index], "pct": drops_mv[index] / (SUPPLY_V * 1000) * 100,
                 "x": xs[index], "y": ys[index], "instance": instances[index]}
        path = args.out / f"ir_map_{rail.lower()}.png"
        try:
            draw_map(rail, (xs, ys), drops_mv, worst, layout, path)
        except OSError as error:
            print(f"ir_map: error: {path}: {error}", file=sys.stderr)
            return 1
        print(f"{rail} worst drop at {POWER_SCALE:g}x virus power {worst['mv']:.2f} mV "
              f"({worst['pct']:.2f}% of {SUPPLY_V:g} V) at ({worst['x']:.2f}, {worst['y']:.2f}) "
              f"in {worst['instance']}, limit {limit_mv:.1f} mV ({LIMIT_PCT:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
