#!/usr/bin/env python3
"""Map of the static drop that sign-off's IR check wrote, one panel a supply net."""

import argparse
import csv
import os

import numpy

from checklib import CheckError, main, need_file
from congestion_map import BACKGROUND, BLOCKED, WHITE, colour_table, draw_outline, draw_text, write_png


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in % of the supply")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--box", action="append", default=[], help="x0,y0,x1,y1 in um, framed on each panel")
    parser.add_argument("--title", required=True)
    parser.add_argument("--png", required=True)
    return parser.parse_args()


def read_drop(path, supply, die, size):
    """Worst drop in % of the supply in each bin, from each pin's voltage."""
    need_file(path, "pin voltages of sign-off's IR check")
    columns = int(numpy.ceil(die[0] / size))
    rows = int(numpy.ceil(die[1] / size))
    drop = numpy.full((rows, columns), numpy.nan)
    count = 0
    with open(path) as handle:
        for record in csv.DictReader(handle):
            x = float(record["X location"])
            y = float(record["Y location"])
            value = abs(supply - float(record["Voltage"])) if record["Terminal"] != "VSS" else float(record["Voltage"])
            percent = 100.0 * value / supply
            column = min(max(int(x // size), 0), columns - 1)
            row = min(max(int(y // size), 0), rows - 1)
            if numpy.isnan(drop[row, column]) or percent > drop[row, column]:
                drop[row, column] = percent
            count += 1
    if count == 0:
        raise CheckError(f"{path}: no pin voltages")
    return drop, count


def body(check):
    arguments = parse_arguments()
    die = [0.0, 0.0, arguments.die[0], arguments.die[1]]
    boxes = [[float(value) for value in box.split(",")] for box in arguments.box]
    panels = []
    for net in ("VDD", "VSS"):
        drop, count = read_drop(os.path.join(arguments.ir, f"{net}.voltage.csv"), arguments.supply,
                                arguments.die, arguments.bin)
        worst = numpy.nanmax(drop)
        check.step(f"{net}: {count} pins, worst {worst:.3f}% of {arguments.supply} V, limit {arguments.limit}%")
        panels.append((net, drop, worst))

    # Shade each bin by its share of the limit, white where no pin lies
    panel_height = 600
    scale = panel_height / die[3]
    panel_width = int(round(die[2] * scale))
    margin = 30
    image = numpy.full((panel_height + 2 * margin, len(panels) * (panel_width + margin) + margin), BACKGROUND,
                       dtype=numpy.uint8)
    for index, (net, drop, worst) in enumerate(panels):
        left = margin + index * (panel_width + margin)
        y = numpy.arange(panel_height)
        x = numpy.arange(panel_width)
        rows = numpy.clip(((panel_height - 1 - y) / scale // arguments.bin).astype(int), 0, drop.shape[0] - 1)
        columns = numpy.clip((x / scale // arguments.bin).astype(int), 0, drop.shape[1] - 1)
        values = drop[numpy.ix_(rows, columns)]
        shades = numpy.where(numpy.isnan(values), BLOCKED,
                             numpy.clip(numpy.round(100 * values / arguments.limit), 0, 100)).astype(numpy.uint8)
        image[margin:margin + panel_height, left:left + panel_width] = shades
        for box in boxes:
            draw_outline(image, box, (left, margin), die, scale, (panel_width, panel_height), WHITE, 1)
        draw_text(image, left, 8, f"{net} {worst:.2f}% OF {arguments.limit}%", WHITE, 2)
    draw_text(image, margin, panel_height + margin + 8, arguments.title, WHITE, 2)
    write_png(arguments.png, image, colour_table())
    check.step(f"wrote {arguments.png}")


if __name__ == "__main__":
    main("ir_map", body)
