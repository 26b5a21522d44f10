#!/usr/bin/env python3
"""Routing congestion map of one level at global route."""

import argparse
import gzip
import os
import re
import struct
import sys
import time
import zlib

import numpy

from check_floorplan import Def, component_box, read_lef_sizes
from checklib import CheckError

HEADER = "x0,y0,x1,y1,value (%)"
HOT = 90.0

# Colour scale from 0 to 100%, at or above 100% the last colour
SCALE_POINTS = [(0.0, (20, 24, 110)), (0.25, (0, 90, 255)), (0.5, (0, 200, 200)),
                (0.7, (240, 230, 0)), (0.85, (255, 140, 0)), (1.0, (215, 0, 0))]
BACKGROUND, BLOCKED, WHITE, KEEPOUT = 101, 102, 103, 104
EXTRA_COLOURS = [(40, 40, 40), (128, 128, 128), (255, 255, 255), (255, 0, 255)]

# 5 x 7 glyphs, one row a number, the leftmost column in bit 4
GLYPHS = {
    "0": [0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E], "1": [0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E],
    "2": [0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F], "3": [0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E],
    "4": [0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02], "5": [0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E],
    "6": [0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E], "7": [0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08],
    "8": [0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E], "9": [0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C],
    "A": [0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11], "B": [0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E],
    "C": [0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E], "D": [0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C],
    "E": [0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F], "F": [0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10],
    "G": [0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F], "H": [0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11],
    "I": [0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E], "J": [0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C],
    "K": [0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11], "L": [0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F],
    "M": [0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11], "N": [0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11],
    "O": [0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E], "P": [0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10],
    "Q": [0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D], "R": [0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11],
    "S": [0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E], "T": [0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04],
    "U": [0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E], "V": [0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04],
    "W": [0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A], "X": [0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11],
    "Y": [0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04], "Z": [0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F],
    "%": [0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03], "-": [0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00],
    ".": [0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C], ",": [0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08],
    ":": [0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00], "_": [0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F],
    "(": [0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02], ")": [0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08],
    "/": [0x01, 0x01, 0x02, 0x04, 0x08, 0x10, 0x10], " ": [0x00] * 7,
}


def say(text):
    print(f"congestion_map: {text}", flush=True)


class Grid:
    """One layer's map: gcell edges in microns and the value of each gcell, rows from the south."""

    def __init__(self, x_edges, y_edges, values):
        self.x_edges = x_edges
        self.y_edges = y_edges
        self.values = values

    def centres(self):
        x = (self.x_edges[:-1] + self.x_edges[1:]) / 2
        y = (self.y_edges[:-1] + self.y_edges[1:]) / 2
        return numpy.meshgrid(x, y)


def read_map(path):
    if os.path.isfile(path):
        opener = open
    elif os.path.isfile(path + ".gz"):
        path += ".gz"
        opener = gzip.open
    else:
        raise CheckError(f"no heat map {path}")
    with opener(path, "rt") as handle:
        header = handle.readline().strip()
        if header != HEADER:
            raise CheckError(f"{path}: header '{header}', expected '{HEADER}'")
        try:
            table = numpy.loadtxt(handle, delimiter=",", ndmin=2)
        except ValueError as error:
            raise CheckError(f"{path}: unreadable line: {error}")
    if table.shape[0] == 0 or table.shape[1] != 5:
        raise CheckError(f"{path}: {table.shape[0]} rows of {table.shape[1]} columns, expected rows of 5")

    # Every gcell of the grid once
    x_edges = numpy.unique(numpy.concatenate([table[:, 0], table[:, 2]]))
    y_edges = numpy.unique(numpy.concatenate([table[:, 1], table[:, 3]]))
    columns = numpy.searchsorted(x_edges, table[:, 0])
    rows = numpy.searchsorted(y_edges, table[:, 1])
    expected = (len(x_edges) - 1) * (len(y_edges) - 1)
    values = numpy.full((len(y_edges) - 1, len(x_edges) - 1), numpy.nan)
    values[rows, columns] = table[:, 4]
    missing = int(numpy.isnan(values).sum())
    if table.shape[0] != expected or missing:
        raise CheckError(f"{path}: {table.shape[0]} gcells for a grid of {expected}, {missing} missing")
    if (table[:, 2] != x_edges[columns + 1]).any() or (table[:, 3] != y_edges[rows + 1]).any():
        raise CheckError(f"{path}: gcells that do not follow the grid")
    return path, Grid(x_edges, y_edges, values)


def read_obstructions(paths):
    """{macro: [(layer, x1, y1, x2, y2)]} from the OBS sections of LEF files."""
    obstructions = {}
    for path in paths:
        macro, layer, in_obstruction = None, None, False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    obstructions.setdefault(macro, [])
                elif words[0] == "OBS":
                    in_obstruction = True
                elif words[0] == "END":
                    in_obstruction = False
                elif in_obstruction and words[0] == "LAYER":
                    layer = words[1]
                elif in_obstruction and words[0] == "RECT":
                    x1, y1, x2, y2 = (float(word) for word in words[-4:])
                    obstructions[macro].append((layer, x1, y1, x2, y2))
                elif in_obstruction and words[0] == "POLYGON":
                    raise CheckError(f"{path}: {macro} has a polygon obstruction, not read")
    return obstructions


def placed(component, size, box):
    """A box of a macro, placed with the component."""
    master, x, y, orient = component
    width, height = size
    x1, y1, x2, y2 = box
    if orient not in ("N", "FN", "S", "FS"):
        raise CheckError(f"a {master} turned {orient}")
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return [x + x1, y + y1, x + x2, y + y2]


def inside(grid, boxes):
    """Gcells whose centre lies in any of the boxes."""
    x, y = grid.centres()
    mask = numpy.zeros(x.shape, dtype=bool)
    for x1, y1, x2, y2 in boxes:
        mask |= (x >= x1) & (x < x2) & (y >= y1) & (y < y2)
    return mask


def slice_regions(design, macros):
    """Regions of the slice from its SRAM columns: two in the base design, four in the R64 derivative."""
    boxes = []
    for name, (component, box) in macros.items():
        if not re.search(r"_p(\d)_b(\d+)", name):
            raise CheckError(f"SRAM {name} names no parity and bank")
        boxes.append(box)
    columns = []
    for box in sorted(boxes):
        if columns and abs(columns[-1][0][0] - box[0]) < 1e-3:
            columns[-1].append(box)
        else:
            columns.append([box])
    if len(columns) < 2:
        raise CheckError(f"{len(columns)} SRAM column, expected two or more")
    die = design.die
    west = min(box[0] for box in boxes)
    east = max(box[2] for box in boxes)
    if abs(west - die[0]) > 1e-3:
        raise CheckError(f"SRAM columns from x {west:.3f}, expected the outer one on the west edge")

    # Gaps between neighbouring arrays, across the whole band
    gaps = []
    tops = sorted(box[3] for box in boxes)
    bottoms = sorted(box[1] for box in boxes)
    for top in sorted(set(round(value, 3) for value in tops)):
        above = [bottom for bottom in bottoms if bottom > top - 1e-3]
        if above and min(above) - top > 1.0:
            gaps.append([west, top, east, min(above)])
    if len(columns) == 2 and not gaps:
        raise CheckError("no gap between SRAM banks")
    column_south = min(box[1] for box in boxes)
    column_north = max(box[3] for box in boxes)
    channels = []
    for left, right in zip(columns, columns[1:]):
        channel_west = max(box[2] for box in left)
        channel_east = min(box[0] for box in right)
        if channel_east - channel_west > 1.0:
            channels.append([channel_west, column_south, channel_east, column_north])
    if not channels:
        raise CheckError("no pin channel between the SRAM columns")
    if len(columns) == 2:
        return [
            ("gaps between SRAM banks", gaps, []),
            ("over the outer column", columns[0], []),
            ("over the inner column", columns[1], []),
            ("pin channel between the columns", channels, gaps),
            ("logic east of the inner column", [[east, die[1], die[2], die[3]]], []),
        ]
    regions = [("gaps between arrays", gaps, [])] if gaps else []
    regions.append(("over the arrays", boxes, []))
    regions += [(f"pin channel {index}", [channel], gaps) for index, channel in enumerate(channels)]
    regions.append(("rows beyond the columns", [[west, die[1], east, column_south], [west, column_north, east, die[3]]], []))
    regions.append(("logic east of the arrays", [[east, die[1], die[2], die[3]]], []))
    return regions


def top_regions(design, macros, keepout):
    """Regions of the top's spine and channel from the slices and the keep-out."""
    die = design.die
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    boxes = [box for component, box in macros.values()]
    west = [box for box in boxes if (box[0] + box[2]) / 2 < middle_x]
    east = [box for box in boxes if (box[0] + box[2]) / 2 > middle_x]
    north = [box for box in boxes if (box[1] + box[3]) / 2 > middle_y]
    south = [box for box in boxes if (box[1] + box[3]) / 2 < middle_y]
    if not (len(west) == len(east) == len(north) == len(south) == 2):
        raise CheckError(f"{len(boxes)} slices not in two pairs across a spine")
    spine_west = max(box[2] for box in west)
    spine_east = min(box[0] for box in east)
    channel_south = max(box[3] for box in south)
    channel_north = min(box[1] for box in north)
    if not (spine_west < keepout[0] and keepout[2] < spine_east):
        raise CheckError(f"keep-out x {keepout[0]:.3f} to {keepout[2]:.3f} not inside the spine "
                         f"{spine_west:.3f} to {spine_east:.3f}")
    return [
        ("spine north of the keep-out", [[spine_west, keepout[3], spine_east, die[3]]], []),
        ("strip west of the keep-out", [[spine_west, keepout[1], keepout[0], keepout[3]]], []),
        ("strip east of the keep-out", [[keepout[2], keepout[1], spine_east, keepout[3]]], []),
        ("spine south of the keep-out", [[spine_west, die[1], spine_east, keepout[1]]], []),
        ("channel between the pairs", [[min(box[0] for box in west), channel_south, spine_west, channel_north],
                                       [spine_east, channel_south, max(box[2] for box in east), channel_north]], []),
    ]


def colour_table():
    palette = []
    for step in range(101):
        fraction = step / 100
        for (low, low_colour), (high, high_colour) in zip(SCALE_POINTS, SCALE_POINTS[1:]):
            if low <= fraction <= high:
                weight = (fraction - low) / (high - low)
                palette.append(tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour)))
                break
    return palette + EXTRA_COLOURS


def draw_text(image, x, y, text, colour, size):
    for character in text.upper():
        rows = GLYPHS.get(character)
        if rows is None:
            raise CheckError(f"no glyph for '{character}'")
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size


def draw_outline(image, box, corner, die, scale, size, colour, width):
    """Frame a box in microns on a panel whose north-west pixel is corner and whose size is (width, height)."""
    left = int(round((box[0] - die[0]) * scale))
    right = int(round((box[2] - die[0]) * scale)) - 1
    top = size[1] - int(round((box[3] - die[1]) * scale))
    bottom = size[1] - int(round((box[1] - die[1]) * scale)) - 1
    left, right = (min(max(value, 0), size[0] - 1) + corner[0] for value in (left, right))
    top, bottom = (min(max(value, 0), size[1] - 1) + corner[1] for value in (top, bottom))
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def write_png(path, image, palette):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = image.shape
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = image
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(value for colour in palette for value in colour)))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, title, layers, grids, blocked, die, outlines, keepout, panel_height):
    scale = panel_height / (die[3] - die[1])
    panel_width = int(round((die[2] - die[0]) * scale))
    text = 2
    margin = 12
    title_height = 7 * text + 10
    legend_height = 7 * text + 30
    legend_width = 260 + 16 * 6 * text
    width = max(margin + len(layers) * (panel_width + margin), 2 * margin + 6 * text * len(title), legend_width)
    height = margin + title_height + title_height + panel_height + legend_height
    image = numpy.full((height, width), BACKGROUND, dtype=numpy.uint8)
    draw_text(image, margin, margin, title, WHITE, text)

    # One panel a layer, the die sampled at pixel centres
    top = margin + 2 * title_height
    for index, layer in enumerate(layers):
        grid = grids[layer]
        left = margin + index * (panel_width + margin)
        x = die[0] + (numpy.arange(panel_width) + 0.5) / scale
        y = die[3] - (numpy.arange(panel_height) + 0.5) / scale
        columns = numpy.clip(numpy.searchsorted(grid.x_edges, x, side="right") - 1, 0, grid.values.shape[1] - 1)
        rows = numpy.clip(numpy.searchsorted(grid.y_edges, y, side="right") - 1, 0, grid.values.shape[0] - 1)
        shades = numpy.clip(numpy.round(grid.values), 0, 100).astype(numpy.uint8)
        shades[blocked[layer]] = BLOCKED
        image[top:top + panel_height, left:left + panel_width] = shades[numpy.ix_(rows, columns)]
        for box in outlines:
            draw_outline(image, box, (left, top), die, scale, (panel_width, panel_height), WHITE, 1)
        if keepout:
            draw_outline(image, keepout, (left, top), die, scale, (panel_width, panel_height), KEEPOUT, 2)
        draw_text(image, left, top - title_height + 2, layer, WHITE, text)

    # Legend: the colour bar, blocked gcells and the keep-out
    bar_top = top + panel_height + 10
    bar_width = 200
    for step in range(bar_width):
        image[bar_top:bar_top + 12, margin + step] = round(100 * step / (bar_width - 1))
    label_top = bar_top + 16
    draw_text(image, margin, label_top, "0%", WHITE, text)
    draw_text(image, margin + bar_width // 2 - 3 * 6 * text // 2, label_top, "50%", WHITE, text)
    draw_text(image, margin + bar_width - 4 * 6 * text, label_top, "100%", WHITE, text)
    key = margin + bar_width + 20
    image[bar_top:bar_top + 12, key:key + 12] = BLOCKED
    draw_text(image, key + 18, bar_top, "BLOCKED", WHITE, text)
    if keepout:
        key += 18 + 8 * 6 * text + 10
        image[bar_top:bar_top + 12, key:key + 12] = KEEPOUT
        draw_text(image, key + 18, bar_top, "KEEP-OUT", WHITE, text)
    write_png(path, image, colour_table())
    return image.shape


def format_table(rows, headers):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["slice", "top"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, repeated")
    parser.add_argument("--maps", required=True, help="folder of the per-layer heat maps")
    parser.add_argument("--layers", required=True, nargs="+")
    parser.add_argument("--adjustment", type=float, required=True, help="layer adjustment of the routing")
    parser.add_argument("--title", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--panel-height", type=int, default=560)
    arguments = parser.parse_args()
    started = time.time()

    try:
        say(f"reading {arguments.def_path}")
        design = Def(arguments.def_path)
        sizes = read_lef_sizes(arguments.lef)
        obstructions = read_obstructions(arguments.lef)
        macros = {name: (component, component_box(component, sizes))
                  for name, component in design.components.items() if component[0] in sizes}
        if not macros:
            raise CheckError(f"no macro of {', '.join(sorted(sizes))} in {arguments.def_path}")
        say(f"die {design.die[2] - design.die[0]:.3f} x {design.die[3] - design.die[1]:.3f} um, "
            f"{len(macros)} macros")

        keepout = None
        if arguments.level == "top":
            placement = [box for kind, box in design.blockages if kind == "PLACEMENT"]
            if len(placement) != 1:
                raise CheckError(f"{len(placement)} placement blockages, expected the keep-out alone")
            keepout = placement[0]
            regions = top_regions(design, macros, keepout)
        else:
            regions = slice_regions(design, macros)

        grids = {}
        for layer in arguments.layers:
            path, grid = read_map(os.path.join(arguments.maps, f"{layer}.csv"))
            say(f"read {path}: {grid.values.shape[1]} x {grid.values.shape[0]} gcells, "
                f"mean {numpy.mean(grid.values):.1f}%")
            if abs(grid.x_edges[-1] - design.die[2]) > 1.0 or abs(grid.y_edges[-1] - design.die[3]) > 1.0:
                raise CheckError(f"{path}: grid ends at ({grid.x_edges[-1]}, {grid.y_edges[-1]}), "
                                 f"not at the die corner ({design.die[2]}, {design.die[3]})")
            if grids and not all(numpy.array_equal(a, b) for a, b in
                                 zip((grid.x_edges, grid.y_edges), (first.x_edges, first.y_edges))):
                raise CheckError(f"{path}: gcell grid differs from {arguments.layers[0]}'s")
            grids[layer] = grid
            first = grids[arguments.layers[0]]

        # Gcells that a macro or a routing blockage closes on each layer
        blocked = {}
        for layer, grid in grids.items():
            boxes = [box for kind, box in design.blockages if kind == layer]
            for component, box in macros.values():
                boxes += [placed(component, sizes[component[0]], shape[1:])
                          for shape in obstructions.get(component[0], []) if shape[0] == layer]
            blocked[layer] = inside(grid, boxes)

        # Statistics by region and layer
        rows = []
        for name, boxes, excluded in regions:
            region = inside(first, boxes) & ~inside(first, excluded)
            if not region.any():
                raise CheckError(f"region '{name}' holds no gcell")
            row = [name, str(int(region.sum()))]
            for layer in arguments.layers:
                # Call a region blocked when most of it is, since gcells on a macro's edge are half open
                open_gcells = region & ~blocked[layer]
                if open_gcells.sum() < region.sum() / 2:
                    row += ["blocked", "", ""]
                    continue
                values = grids[layer].values[open_gcells]
                row += [f"{values.mean():.1f}", f"{values.max():.1f}", f"{100 * (values >= HOT).mean():.1f}"]
            rows.append(row)
        headers = ["Region", "Gcells"]
        for layer in arguments.layers:
            headers += [f"{layer} mean %", f"{layer} max %", f"{layer} >= {HOT:.0f}% share"]

        title = f"Routing congestion of {arguments.title} at global route"
        note = (f"Generated by scripts/congestion_map.py (make {arguments.title.replace('ems_', '')}_congestion). "
                f"Usage over capacity per gcell, from global routing of {os.path.basename(arguments.def_path)} "
                f"with a layer adjustment of {arguments.adjustment:g}.")
        if arguments.adjustment > 0:
            note += (f" The router counts the adjustment's reserve as usage, so an empty gcell reads "
                     f"{100 * arguments.adjustment:.0f}% and 100% means that the adjusted capacity is full.")
        note += (" Gcells that a macro obstruction or a routing blockage closes on a layer are left out, and a "
                 "region that is mostly closed reads blocked.")
        lines = [title, "=" * len(title), "", note, ""]
        lines += format_table(rows, headers)
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"wrote {arguments.rst}")

        outlines = [box for component, box in macros.values()]
        shape = draw(arguments.png, f"{arguments.title} global route, usage over capacity", arguments.layers,
                     grids, blocked, design.die, outlines, keepout, arguments.panel_height)
        say(f"wrote {arguments.png}: {shape[1]} x {shape[0]} pixels, {os.path.getsize(arguments.png) // 1024} KB")
    except (CheckError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    say(f"done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
