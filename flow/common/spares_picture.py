#!/usr/bin/env python3
"""Picture of a placed level with its spare groups and revision ties highlighted."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

LAYERS = {
    "cells": (1, "#9a9a9a"),
    "macros": (2, "#d5e3f0"),
    "spares": (3, "#e0301e"),
    "ties": (4, "#1e7fe0"),
    "used": (5, "#12a150"),
    "changed": (6, "#7b2cbf"),
}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200, help="image width in pixels")
    parser.add_argument("--used", help="reconnection list of a metal-only change, whose spares are drawn apart")
    parser.add_argument("--around-used", type=float,
                        help="um: show only the used spares and the cells they change, with this margin")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_used(path):
    used = set()
    changed = set()
    if not path:
        return used, changed
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words or words[0] == "layers":
                continue
            pins = words[1:] if words[0] == "loads" else words[:1]
            for pin in pins:
                instance = pin.rsplit("/", 1)[0]
                (used if instance.startswith("spare_g") else changed).add(instance)
    if not used:
        raise SystemExit(f"spares picture: no spare named in {path}")
    return used, changed


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
    return die, components


def main():
    arguments = parse_arguments()
    sizes = read_sizes(arguments.lef)
    die, components = read_components(arguments.def_file)
    used, changed = read_used(arguments.used)
    shown = []
    print(f"spares picture: {len(components)} components from {arguments.def_file}")

    # Draw every cell as a box on the layer of its kind
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    indexes = {kind: layout.layer(number, 0) for kind, (number, _) in LAYERS.items()}
    counts = dict.fromkeys(LAYERS, 0)
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in used:
            kind = "used"
            used.discard(name)
            shown.append((x, y, x + width, y + height))
        elif name in changed:
            kind = "changed"
            changed.discard(name)
            shown.append((x, y, x + width, y + height))
        elif name.startswith("spare_g"):
            kind = "spares"
        elif "g_revision" in name:
            kind = "ties"
        elif not master.endswith(("_R", "_L", "_SL")):
            kind = "macros"
        else:
            kind = "cells"
        top.shapes(indexes[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1
    if used or changed:
        raise SystemExit(f"spares picture: {len(used | changed)} listed cells not in the DEF: {', '.join(sorted(used | changed))}")
    print("spares picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

    # Render with the spares and ties on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for kind in ("macros", "cells", "spares", "ties", "used", "changed"):
        number, colour = LAYERS[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    # Frame the whole level, or the listed cells with a margin
    frame = die
    if arguments.around_used is not None:
        if not shown:
            raise SystemExit("spares picture: --around-used without a listed cell")
        margin = arguments.around_used
        frame = [min(box[0] for box in shown) - margin, min(box[1] for box in shown) - margin,
                 max(box[2] for box in shown) + margin, max(box[3] for box in shown) + margin]
    view.zoom_box(db.DBox(*frame))
    height = int(arguments.width * (frame[3] - frame[1]) / (frame[2] - frame[0]))
    view.save_image(arguments.out, arguments.width, height)
    print(f"spares picture: wrote {arguments.out}, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
