#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : README picture of the routed block
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy as np

from ir_map import (GLYPH_MASKS, RAILS, Canvas, InputError, check_layout, inside, notch_of, pad_square, read_layout,
                    read_macro_sizes)

CANVAS       = 600
MAP_LEFT     = 10
MAP_TOP      = 10
MAP_SIZE     = 580
BIN_PX       = 2
SMOOTH_BINS  = 2
FULL_DENSITY = 0.55
TINT         = 0.8

WHITE        = (255, 255, 255)
BLACK        = (0, 0, 0)
TEXT         = (25, 25, 25)
FAINT        = (120, 120, 120)
HATCH        = (200, 200, 200)
MACRO_FILL   = (232, 232, 228)
MACRO_EDGE   = (40, 40, 40)

# Cell groups in drawing order, with their colours and legend text
GROUPS = {
    "master":  ((30, 100, 200), "master lane"),
    "checker": ((235, 120, 20), "checker lane"),
    "shared":  ((40, 150, 60), "shared logic"),
    "support": ((150, 150, 150), "clock tree, repair"),
}
GROUP_WEIGHT = {"master": 1.0, "checker": 1.0, "shared": 1.0, "support": 0.5}
LANES        = {"u_master": "master", "u_checker": "checker"}
SHARED       = ("u_delay", "u_compare", "u_cfg", "u_reset_sync")
TOP_GLUE     = re.compile(r"_\d+_(_\d+)?")
PHYSICAL     = re.compile(r"(FILLER|TAPCELL|DECAP)")
PAD_COLOUR   = {"VDD": (205, 0, 70), "VSS": (0, 0, 0)}
MARK_HALF    = 5
MARKED       = (250, 170, 0)
ISLAND_EDGE  = (25, 25, 25)
ISLAND_FILL  = (255, 255, 255)
ISLAND_PAD   = 2
SPARE        = re.compile(r"spare_(master|checker|strip|corner)_(\d+)_")

MACRO_NAME   = re.compile(r"u_(?:(data)_(b\d)_(w\d)|(check)_(b\d)|(tag)(\d))\.u_macro")


# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------
# Cells that the repair steps add or remap carry no hierarchy in their names, so they cannot be given to
# a lane and are drawn grey with the clock tree.
def group_of(name):
    top = name.split(".", 1)[0]
    if top in LANES and "." in name:
        return LANES[top]
    if (top in SHARED and "." in name) or TOP_GLUE.fullmatch(name):
        return "shared"
    return "support"


def read_components(def_path, sizes, mark=None):
    """Design name, placed standard cells by group, the named SRAM macros, the spare-cell islands' boxes and
    cell counts, and the cells whose names match mark."""
    cells = {group: [] for group in GROUPS}
    macros = []
    islands = {}
    marked = []
    design, dbu = def_path.stem, None
    with def_path.open() as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        else:
            raise InputError(f"{def_path}: no COMPONENTS section")
        if dbu is None:
            raise InputError(f"{def_path}: no UNITS statement before COMPONENTS")
        statement = ""
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                continue
            name, master = fields[1], fields[2]
            if PHYSICAL.match(master):
                continue
            if master not in sizes:
                raise InputError(f"{def_path}: cell {name} of master {master} has no SIZE in the LEF files given")
            for keyword in ("PLACED", "FIXED"):
                if keyword in fields:
                    at = fields.index(keyword)
                    break
            else:
                raise InputError(f"{def_path}: cell {name} is not placed")
            x, y, orient = int(fields[at + 2]) / dbu, int(fields[at + 3]) / dbu, fields[at + 5]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if master.startswith("fakeram"):
                macros.append((name, (x, y, x + width, y + height)))
                continue
            if mark and mark.search(name):
                marked.append((x + width / 2, y + height / 2))

            # Spare cells are drawn as their island, not as the logic of the region around them.
            spare = SPARE.match(name)
            if spare:
                key = spare.group(0)
                box, count = islands.get(key, ((x, y, x + width, y + height), 0))
                islands[key] = ((min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)),
                                count + 1)
                continue
            cells[group_of(name)].append((x + width / 2, y + height / 2, width * height))
        else:
            raise InputError(f"{def_path}: COMPONENTS section has no end")
    cells = {group: np.array(rows, dtype=float).reshape(-1, 3) for group, rows in cells.items()}
    return design, cells, macros, islands, marked


def macro_label(name):
    match = MACRO_NAME.match(name)
    if not match:
        return [name.split(".")[0].removeprefix("u_")]
    if match[1]:
        return ["data", match[2], match[3]]
    if match[4]:
        return [f"check {match[5]}"]
    return [f"tag {match[7]}"]


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
def text_mask(text, scale, turned=False):
    """Pixel mask of a line of text, turned to read upwards if asked."""
    rows = max(GLYPH_MASKS[char].shape[0] for char in text)
    mask = np.zeros((rows, 6 * len(text) - 1), dtype=bool)
    for index, char in enumerate(text):
        glyph = GLYPH_MASKS[char]
        mask[:glyph.shape[0], 6 * index:6 * index + 5] = glyph
    if turned:
        mask = np.rot90(mask)
    return np.kron(mask, np.ones((scale, scale), dtype=bool))


def stamp(canvas, mask, x, y, colour, halo=0, halo_colour=WHITE):
    """Draw a mask with its top left at (x, y), over a margin of halo pixels."""
    x, y = int(round(x)), int(round(y))
    if halo:
        padded = np.pad(mask, halo)
        grown = padded.copy()
        for dy in range(-halo, halo + 1):
            for dx in range(-halo, halo + 1):
                grown |= np.roll(np.roll(padded, dy, axis=0), dx, axis=1)
        stamp(canvas, grown, x - halo, y - halo, halo_colour)
    height, width = canvas.pixels.shape[:2]
    top, left = max(0, y), max(0, x)
    bottom, right = min(height, y + mask.shape[0]), min(width, x + mask.shape[1])
    if top < bottom and left < right:
        canvas.pixels[top:bottom, left:right][mask[top - y:bottom - y, left - x:right - x]] = colour


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def density_colours(cells, die, px_per_um, bins):
    """Tint of every bin from the cell area of each group around it."""
    die_x0, die_y0, die_x1, die_y1 = die
    bin_um = BIN_PX / px_per_um
    areas = {}
    for group, rows in cells.items():
        column = np.clip(((rows[:, 0] - die_x0) / bin_um).astype(int), 0, bins - 1)
        row = np.clip(((die_y1 - rows[:, 1]) / bin_um).astype(int), 0, bins - 1)
        grid = np.zeros(bins * bins)
        np.add.at(grid, row * bins + column, rows[:, 2])
        grid = grid.reshape(bins, bins)

        # Box filter by summed areas
        side = 2 * SMOOTH_BINS + 1
        padded = np.pad(grid, SMOOTH_BINS)
        summed = np.pad(padded.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
        window = summed[side:, side:] - summed[:-side, side:] - summed[side:, :-side] + summed[:-side, :-side]
        areas[group] = window / (side * bin_um) ** 2

    total = sum(areas.values())
    weights = {group: areas[group] * GROUP_WEIGHT[group] for group in GROUPS}
    weight_sum = np.maximum(sum(weights.values()), 1e-12)
    mix = sum(weights[group][..., np.newaxis] * np.array(GROUPS[group][0], dtype=float) for group in GROUPS)
    mix /= weight_sum[..., np.newaxis]
    strength = np.clip(total / FULL_DENSITY, 0.0, 1.0)[..., np.newaxis] * TINT
    return (255 - strength * (255 - mix)).round().astype(np.uint8)


def disc(canvas, x, y, radius, colour):
    rows, columns = np.ogrid[:canvas.pixels.shape[0], :canvas.pixels.shape[1]]
    canvas.pixels[np.hypot(columns - x, rows - y) <= radius] = colour


def draw_pad_mark(canvas, rail, x, y):
    """VDD pads are marked by a disc, VSS pads by a square."""
    colour = PAD_COLOUR[rail]
    if rail == "VDD":
        disc(canvas, x, y, MARK_HALF + 1.5, WHITE)
        disc(canvas, x, y, MARK_HALF, colour)
    else:
        canvas.fill(x - MARK_HALF - 1.5, y - MARK_HALF - 1.5, x + MARK_HALF + 1.5, y + MARK_HALF + 1.5, WHITE)
        canvas.fill(x - MARK_HALF + 0.5, y - MARK_HALF + 0.5, x + MARK_HALF - 0.5, y + MARK_HALF - 0.5, colour)


def label_top(top, bottom, left, right, height, marks):
    """Top of a label block inside a macro, centred in the widest band clear of pad marks."""
    edges = sorted((mark_y - MARK_HALF - 4, mark_y + MARK_HALF + 4) for mark_x, mark_y in marks
                   if left - MARK_HALF < mark_x < right + MARK_HALF and top < mark_y < bottom)
    bands, start = [], top + 3
    for low, high in edges:
        bands.append((start, low))
        start = max(start, high)
    bands.append((start, bottom - 3))
    start, end = max(bands, key=lambda band: band[1] - band[0])
    if end - start < height:
        return (top + bottom - height) / 2
    return (start + end - height) / 2


def draw_island(canvas, left, top, right, bottom):
    canvas.fill(left, top, right, bottom, ISLAND_FILL)
    canvas.frame(left, top, right, bottom, ISLAND_EDGE, 1)


def draw_picture(design, outline, macros, pads, cells, islands, path, marked=(), mark_label=""):
    die_x0 = min(x for x, _ in outline)
    die_y0 = min(y for _, y in outline)
    die_x1 = max(x for x, _ in outline)
    die_y1 = max(y for _, y in outline)
    px_per_um = MAP_SIZE / max(die_x1 - die_x0, die_y1 - die_y0)

    def to_px(x, y):
        return MAP_LEFT + (x - die_x0) * px_per_um, MAP_TOP + (die_y1 - y) * px_per_um

    canvas = Canvas(CANVAS, CANVAS)

    # Cell density inside the L, hatch over the notch
    bins = -(-MAP_SIZE // BIN_PX)
    colours = density_colours(cells, (die_x0, die_y0, die_x1, die_y1), px_per_um, bins)
    block = np.kron(colours, np.ones((BIN_PX, BIN_PX, 1), dtype=np.uint8))[:MAP_SIZE, :MAP_SIZE]
    rows, columns = np.mgrid[0:MAP_SIZE, 0:MAP_SIZE]
    within = inside(outline, die_x0 + (columns + 0.5) / px_per_um, die_y1 - (rows + 0.5) / px_per_um)
    block[~within] = WHITE
    block[~within & ((rows + columns) % 9 == 0)] = HATCH
    canvas.pixels[MAP_TOP:MAP_TOP + MAP_SIZE, MAP_LEFT:MAP_LEFT + MAP_SIZE] = block

    # Macros
    for name, (x0, y0, x1, y1) in macros:
        left, top = to_px(x0, y1)
        right, bottom = to_px(x1, y0)
        canvas.fill(left, top, right, bottom, MACRO_FILL)
        canvas.frame(left, top, right, bottom, MACRO_EDGE, 1)

    # Bump pads, each a 16 um square over the M9 boxes of its pin
    marks = []
    for rail in RAILS:
        for boxes in pads[rail]:
            x0, y0, x1, y1 = pad_square(boxes)
            left, top = to_px(x0, y1)
            right, bottom = to_px(x1, y0)
            canvas.frame(left, top, right + 1, bottom + 1, PAD_COLOUR[rail], 1)
            marks.append((rail, (left + right) / 2, (top + bottom) / 2))

    # Macro names over the pad squares, clear of the pad marks
    centres = [(x, y) for _, x, y in marks]
    for name, (x0, y0, x1, y1) in macros:
        left, top = to_px(x0, y1)
        right, bottom = to_px(x1, y0)
        lines = macro_label(name)
        if len(lines) == 1 and bottom - top > right - left:
            mask = text_mask(lines[0], 2, turned=True)
            y = label_top(top, bottom, left, right, mask.shape[0], centres)
            stamp(canvas, mask, (left + right) / 2 - mask.shape[1] / 2, y, TEXT, 1, MACRO_FILL)
            continue
        scale = 2 if all(Canvas.text_width(line, 2) <= right - left - 2 for line in lines) else 1
        pitch = 9 * scale
        y = label_top(top, bottom, left, right, pitch * len(lines) - 2 * scale, centres)
        for line in lines:
            mask = text_mask(line, scale)
            stamp(canvas, mask, (left + right) / 2 - mask.shape[1] / 2, y, TEXT, 1, MACRO_FILL)
            y += pitch
    for _, (x0, y0, x1, y1) in macros:
        left, top = to_px(x0, y1)
        right, bottom = to_px(x1, y0)
        canvas.frame(left, top, right, bottom, MACRO_EDGE, 1)

    # Spare-cell islands, each an outlined box a little larger than its cells
    for (x0, y0, x1, y1), count in islands.values():
        left, top = to_px(x0, y1)
        right, bottom = to_px(x1, y0)
        draw_island(canvas, left - ISLAND_PAD, top - ISLAND_PAD, right + ISLAND_PAD, bottom + ISLAND_PAD)

    # Marked cells, each a dot with a dark rim
    for x, y in marked:
        px, py = to_px(x, y)
        disc(canvas, px, py, 3, TEXT)
        disc(canvas, px, py, 2, MARKED)

    # Outline and pad marks
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        canvas.line(*to_px(ax, ay), *to_px(bx, by), BLACK, 2)
    for rail, x, y in marks:
        draw_pad_mark(canvas, rail, x, y)

    # Notch label
    notch = notch_of(outline)
    left, top = to_px(notch[0], notch[3])
    right, bottom = to_px(notch[2], notch[1])
    lines = ["notch, held by", "a neighbour block"]
    width = max(Canvas.text_width(line, 2) for line in lines)
    x, y = right - width - 18, bottom - 18 * len(lines) - 12
    canvas.fill(x - 8, y - 8, x + width + 8, y + 18 * len(lines) + 4, WHITE)
    for line in lines:
        canvas.text(x, y, line, FAINT, 2)
        y += 18

    # Legend
    x, y = left + 18, top + 8
    box_right = right - 22
    legend_height = 226 + (20 if marked else 0)
    canvas.fill(x - 8, y, box_right, y + legend_height, WHITE)
    canvas.frame(x - 8, y, box_right, y + legend_height, FAINT, 1)
    y += 8
    canvas.text(x, y, design, TEXT, 3)
    y += 28
    swatch = 14
    for group, (colour, label) in GROUPS.items():
        canvas.fill(x, y, x + swatch, y + swatch, colour)
        canvas.text(x + swatch + 8, y, label, TEXT, 2)
        y += 20
    canvas.fill(x, y, x + swatch, y + swatch, MACRO_FILL)
    canvas.frame(x, y, x + swatch, y + swatch, MACRO_EDGE, 1)
    canvas.text(x + swatch + 8, y, "SRAM macro", TEXT, 2)
    y += 20
    for rail in RAILS:
        canvas.frame(x, y, x + swatch + 1, y + swatch + 1, PAD_COLOUR[rail], 1)
        draw_pad_mark(canvas, rail, x + swatch / 2, y + swatch / 2)
        canvas.text(x + swatch + 8, y, f"{rail} bump pad", TEXT, 2)
        y += 20
    draw_island(canvas, x, y + 3, x + swatch, y + swatch - 3)
    canvas.text(x + swatch + 8, y, "spare-cell island", TEXT, 2)
    y += 20
    if marked:
        disc(canvas, x + swatch / 2, y + swatch / 2, 3, TEXT)
        disc(canvas, x + swatch / 2, y + swatch / 2, 2, MARKED)
        canvas.text(x + swatch + 8, y, f"{mark_label} ({len(marked)})", TEXT, 2)
        y += 20

    # Scale bar
    bar = 50 * px_per_um
    canvas.fill(x, y + 6, x + bar, y + 8, TEXT)
    canvas.fill(x, y + 2, x + 2, y + 12, TEXT)
    canvas.fill(x + bar - 2, y + 2, x + bar, y + 12, TEXT)
    canvas.text(x + bar + 8, y + 1, "50 um", TEXT, 2)
    canvas.save_png(path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Draw the routed block for the README.")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", type=Path, required=True, help="PNG file to write")
    parser.add_argument("--mark", help="regular expression of cell names to mark with a dot")
    parser.add_argument("--mark-label", default="marked cell", help="legend text of the marked cells")
    parser.add_argument("--layout", type=Path, help="layout file of the configuration")
    args = parser.parse_args()

    try:
        outline, _, pads = read_layout(args.def_path, args.lef)
        sizes = read_macro_sizes(args.lef)
        mark = re.compile(args.mark) if args.mark else None
        design, cells, macros, islands, marked = read_components(args.def_path, sizes, mark)
        if mark and not marked:
            raise InputError(f"{args.def_path}: no cell matches {args.mark}")
        if not islands:
            raise InputError(f"{args.def_path}: no spare cells (spare_<region>_<NN>_<cell>)")
        if not macros:
            raise InputError(f"{args.def_path}: no SRAM macros")
        if not notch_of(outline):
            raise InputError(f"{args.def_path}: DIEAREA is not an L with one notch")
        check_layout(args.layout, args.def_path, outline, pads)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        draw_picture(design, outline, macros, pads, cells, islands, args.out, marked, args.mark_label)
    except (InputError, OSError) as error:
        print(f"layout_picture: error: {error}", file=sys.stderr)
        return 1

    for group, rows in cells.items():
        print(f"{GROUPS[group][1]:<20} {len(rows):6d} cells")
    print(f"{'SRAM macros':<20} {len(macros):6d}")
    print(f"{'spare-cell islands':<20} {len(islands):6d}, {sum(count for box, count in islands.values())} cells")
    for rail in RAILS:
        print(f"{rail + ' bump pads':<20} {len(pads[rail]):6d}")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
