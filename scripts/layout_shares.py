#!/usr/bin/env python3
"""Hold buffer, SLVT and utilization shares of the routed levels."""

import argparse
import glob
import os
import re

from check_floorplan import read_lef_sizes
from checklib import CheckError, main, need_file

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
SLVT = re.compile(r"_ASAP7_75t_SL$")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SRAM = "fakeregfile_128x64"
SLICE_SRAMS = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--hold-name", default=r"hold\d+",
                        help="leaf name that hold repair gives its buffers (regular expression)")
    parser.add_argument("--max-hold-pct", type=float, default=10.0, help="fails at this share or above")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0, help="fails above this share")
    parser.add_argument("--utilization-pct", type=float, nargs=2, default=[52.0, 54.0])
    parser.add_argument("--aspect", type=float, nargs=2, default=[1.45, 1.55])
    return parser.parse_args()


def read_def(path):
    """Units, rows, {instance: master} and {instance: (x, y, orient)} of a DEF."""
    dbu = None
    declared = None
    rows = []
    statements = []
    inside = False
    with open(need_file(path, "DEF")) as handle:
        for line in handle:
            if inside:
                if line.startswith("END COMPONENTS"):
                    inside = False
                else:
                    statements.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("ROW "):
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if not match:
                    raise CheckError(f"{path}: unparsed row {line.strip()!r}")
                rows.append(match.groups())
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
    if dbu is None or not rows or not statements:
        raise CheckError(f"{path}: no units, rows or components")

    components = {}
    places = {}
    for statement in "".join(statements).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed or unplaced component {statement.strip()[:80]!r}")
        name, master, x, y, orient = match.groups()
        components[name] = master
        places[name] = (int(x) / dbu, int(y) / dbu, orient)

    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components read, {declared} declared")
    return dbu, rows, components, places


def core_box(path, dbu, rows, boxes):
    """Width and height in um of the rows and the given boxes, each row as high as the row pitch."""
    if any(count_y != "1" for _, _, _, _, count_y, _, _ in rows):
        raise CheckError(f"{path}: a row with more than one site vertically")
    heights = sorted({int(y) for _, _, y, _, _, _, _ in rows})
    if len(heights) < 2:
        raise CheckError(f"{path}: fewer than two rows")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    for _, x, y, count_x, _, step_x, _ in rows:
        boxes.append((int(x) / dbu, int(y) / dbu, (int(x) + int(count_x) * int(step_x)) / dbu, (int(y) + pitch) / dbu))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    return right - left, top - bottom


def area(sizes, master):
    return sizes[master][0] * sizes[master][1]


def cell_mix(level, components, sizes, hold_name):
    """Logic cells, their area, and the count and area of hold buffers and the SLVT count among them."""
    pattern = re.compile(rf"(^|[./]){hold_name}$")
    missing = sorted({master for master in components.values() if master not in sizes})
    if missing:
        raise CheckError(f"{level}: no LEF size of {', '.join(missing[:5])}")

    # Count logic cells, physical-only cells and macros apart
    logic = {name: master for name, master in components.items()
             if KIT_CELL.search(master) and not PHYSICAL_ONLY.match(master)}
    if not logic:
        raise CheckError(f"{level}: no logic cells")
    hold = [master for name, master in logic.items() if pattern.search(name)]
    return {
        "cells": len(logic),
        "area": sum(area(sizes, master) for master in logic.values()),
        "hold_cells": len(hold),
        "hold_area": sum(area(sizes, master) for master in hold),
        "slvt_cells": sum(1 for master in logic.values() if SLVT.search(master)),
    }


def read_sizes(platform, slice_lef):
    """Sizes of the kit's cells, the SRAM and the slice."""
    lef_dir = os.path.join(platform, "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(lef_dir, f"{SRAM}.lef"), slice_lef]
    return read_lef_sizes(lefs), lefs


def share(check, level, components, sizes, arguments):
    mix = cell_mix(level, components, sizes, arguments.hold_name)
    logic_area = mix["area"]
    hold_area = mix["hold_area"]
    slvt = mix["slvt_cells"]
    cells = mix["cells"]
    check.step(f"{level}: {len(components)} components, {cells} logic cells of {logic_area:.1f} um2, "
               f"{mix['hold_cells']} named as hold buffers ({arguments.hold_name})")

    hold_pct = 100.0 * hold_area / logic_area
    check.verdict(hold_pct < arguments.max_hold_pct,
                  f"{level}: hold buffers {hold_pct:.2f}% of cell area ({hold_area:.1f} um2), "
                  f"under {arguments.max_hold_pct:.0f}%")
    slvt_pct = 100.0 * slvt / cells
    check.verdict(slvt_pct <= arguments.max_slvt_pct,
                  f"{level}: SLVT {slvt_pct:.2f}% of cells ({slvt} of {cells}), "
                  f"at most {arguments.max_slvt_pct:.0f}%")


def body(check):
    arguments = parse_arguments()

    # Read cell, SRAM and slice sizes
    sizes, lefs = read_sizes(arguments.platform, arguments.slice_lef)
    check.step(f"{len(sizes)} sizes from {len(lefs)} LEF files")

    # Slice
    check.step(f"read {arguments.slice_def}")
    dbu, rows, components, places = read_def(arguments.slice_def)
    share(check, "ems_slice", components, sizes, arguments)

    # Take the core as the rows and the SRAMs beside them
    srams = []
    for name, master in components.items():
        if master == SRAM:
            x, y, orient = places[name]
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            srams.append((x, y, x + width, y + height))
    if len(srams) != SLICE_SRAMS:
        raise CheckError(f"{len(srams)} SRAMs in the slice, expected {SLICE_SRAMS}")
    width, height = core_box(arguments.slice_def, dbu, rows, list(srams))
    check.step(f"ems_slice: core {width:.3f} x {height:.3f} um from {len(rows)} rows and {len(srams)} SRAMs")
    used = sum(area(sizes, master) for master in components.values()
               if not master.startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / (width * height)
    low, high = arguments.utilization_pct
    check.verdict(low <= utilization <= high,
                  f"ems_slice: utilization {utilization:.2f}% (cells, taps and SRAMs over the core), "
                  f"{low:.0f} to {high:.0f}%")
    aspect = height / width
    low, high = arguments.aspect
    check.verdict(low <= aspect <= high, f"ems_slice: aspect {aspect:.3f} (height over width), {low} to {high}")

    # Top
    check.step(f"read {arguments.top_def}")
    dbu, rows, components, places = read_def(arguments.top_def)
    share(check, "ems_top", components, sizes, arguments)


if __name__ == "__main__":
    main("layout-shares", body)
