#!/usr/bin/env python3
"""Top pin plan picture."""

import argparse

import klayout.db as db
import klayout.lay as lay

from check_floorplan import CheckError, Def, component_box, pin_group, read_lef_sizes

LAYERS = ("M3", "M5", "M7")
PALETTE = ("#1f77b4", "#2ca02c", "#9467bd", "#ff7f0e", "#17becf", "#8c564b", "#e377c2", "#6b8e23")
CLOCK_COLOUR = "#d00000"
STRAP_COLOUR = "#d0d0d0"
SLICE_COLOUR = "#e4edf5"
INK = "#000000"
STRIP_DEPTH = 2.0
ROW_HEIGHT = 1.0
ROW_GAP = 0.25
LABEL_SIZE = 0.3
# Width of one character of the vector font, as a share of its size
CHARACTER_WIDTH = 0.8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", default="build/ems_slice/views/ems_slice.lef")
    parser.add_argument("--edge", choices=("north", "south"), required=True)
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def text_width(string, size=LABEL_SIZE):
    return CHARACTER_WIDTH * size * len(string)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("pins")
        self.layers = {}
        self.covers = []

    def shapes(self, colour):
        if colour not in self.layers:
            self.layers[colour] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[colour])

    def box(self, colour, x1, y1, x2, y2):
        self.shapes(colour).insert(db.DBox(x1, y1, x2, y2))

    def text(self, colour, string, x, y, size=LABEL_SIZE, centred=False, background="#ffffff"):
        if centred:
            x -= text_width(string, size) / 2 + 0.1 * size
        text = db.DText(string, db.DTrans(db.DVector(x, y)), size, 2)
        text.halign = db.DText.HAlignLeft
        self.shapes(colour).insert(text)
        # Hide the origin dot that the viewer draws at every text
        self.covers.append((background, db.DBox(x - 0.025, y - 0.025, x + 0.025, y + 0.025)))

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        for background, box in self.covers:
            self.shapes(background + " cover").insert(box)
        view.show_layout(self.layout, False)
        for colour, index in self.layers.items():
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = int(colour[1:7], 16)
            properties.frame_color = int(colour[1:7], 16)
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(frame)
        height = int(width * frame.height() / frame.width())
        view.save_image(path, width, height)
        return height


def main():
    arguments = parse_arguments()
    print(f"pin picture: reading {arguments.def_file}")
    try:
        design = Def(arguments.def_file)
        sizes = read_lef_sizes([arguments.slice_lef])
    except (CheckError, OSError) as error:
        raise SystemExit(f"pin picture: cannot read the layout: {error}")
    die = design.die
    north = arguments.edge == "north"

    # Find the spine between the slice pairs
    slices = [component_box(component, sizes) for component in design.components.values()
              if component[0] == "ems_slice"]
    if len(slices) != 4:
        raise SystemExit(f"pin picture: {len(slices)} ems_slice components, expected 4")
    centre = (die[0] + die[2]) / 2
    spine = (max(box[2] for box in slices if box[2] <= centre), min(box[0] for box in slices if box[0] >= centre))

    # Collect the signal pins on this edge
    pins = []
    for name, (use, shapes) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in shapes:
            if abs((y2 - die[3]) if north else (y1 - die[1])) < 1e-3:
                pins.append((x1, x2, layer, name))
    if not pins:
        raise SystemExit(f"pin picture: no signal pin on the {arguments.edge} edge of {arguments.def_file}")
    others = [pin for pin in pins if pin[2] not in LAYERS]
    if others:
        raise SystemExit(f"pin picture: {len(others)} pins off M3, M5 and M7, such as {others[0][3]} on {others[0][2]}")
    pins.sort()
    left = min(spine[0], pins[0][0]) - 1.2
    right = max(spine[1], max(pin[1] for pin in pins)) + 1.0
    print(f"pin picture: {len(pins)} pins on the {arguments.edge} edge, spine x {spine[0]:.3f} to {spine[1]:.3f} um")

    # Place the layer rows, M3 at the top
    picture = Picture()
    bottom = 1.2
    rows = {layer: bottom + (len(LAYERS) - 1 - index) * (ROW_HEIGHT + ROW_GAP) for index, layer in enumerate(LAYERS)}
    rows_top = bottom + len(LAYERS) * ROW_HEIGHT + (len(LAYERS) - 1) * ROW_GAP
    for layer, y in rows.items():
        picture.box(SLICE_COLOUR, left, y, spine[0], y + ROW_HEIGHT)
        picture.box(SLICE_COLOUR, spine[1], y, right, y + ROW_HEIGHT)
        picture.text(INK, layer, left + 0.3, y + (ROW_HEIGHT - LABEL_SIZE) / 2, background=SLICE_COLOUR)

    # Draw the straps that reach into the strip
    strip = (die[3] - STRIP_DEPTH, die[3]) if north else (die[1], die[1] + STRIP_DEPTH)
    straps = 0
    for layer, box in design.special_wires:
        vertical = box[3] - box[1] > 10 * (box[2] - box[0])
        if layer in rows and vertical and box[1] < strip[1] and box[3] > strip[0] and box[0] < right and box[2] > left:
            picture.box(STRAP_COLOUR, max(box[0], left), rows[layer], min(box[2], right), rows[layer] + ROW_HEIGHT)
            straps += 1
    print(f"pin picture: {straps} supply straps cross the strip")

    # Draw the pins by group
    groups = {}
    for x1, x2, layer, name in pins:
        groups.setdefault(pin_group(name), []).append((x1, x2, layer))
    colours = {}
    for index, group in enumerate(groups):
        colours[group] = CLOCK_COLOUR if group in ("clk", "cfg_clk") else PALETTE[index % len(PALETTE)]
        for x1, x2, layer in groups[group]:
            picture.box(colours[group], x1, rows[layer], x2, rows[layer] + ROW_HEIGHT)
    print(f"pin picture: {len(groups)} groups: {', '.join(groups)}")

    # Mark the die edge
    edge = rows_top if north else bottom - 0.05
    picture.box(INK, left, edge, right, edge + 0.05)

    # Label each group over its span, stacking labels that would collide
    level_height = LABEL_SIZE + 0.3
    base = rows_top + 0.3
    taken = []
    for group, members in groups.items():
        start = min(member[0] for member in members)
        end = max(member[1] for member in members)
        middle = (start + end) / 2
        end = max(end, start + 0.03)
        half = text_width(group) / 2
        reach = (min(start, middle - half) - 0.1, max(end, middle + half) + 0.1)
        level = 0
        while any(other == level and reach[0] < stop and begin < reach[1] for other, begin, stop in taken):
            level += 1
        taken.append((level, *reach))
        y = base + level * level_height
        picture.box(colours[group], start, y, end, y + 0.03)
        picture.box(colours[group], start, y - 0.12, start + 0.03, y)
        picture.box(colours[group], end - 0.03, y - 0.12, end, y)
        picture.text(colours[group], group, middle, y + 0.08, centred=True)
    top = base + (max(level for level, begin, stop in taken) + 1) * level_height

    # Add the x scale and the title
    picture.box(INK, left + 0.9, 0.85, right, 0.87)
    for tick in range(int(left + 0.9) + 1, int(right) + 1):
        picture.box(INK, tick - 0.01, 0.7 if tick % 2 else 0.6, tick + 0.01, 0.87)
        if tick % 2 == 0:
            picture.text(INK, str(tick), tick, 0.15, centred=True)
    picture.text(INK, "um", left + 0.3, 0.15)
    legend = ("one row per layer, pins at their real x and width, die edge in black, "
              "supply straps in grey, slices shaded")
    picture.text(INK, legend, left + 0.3, top + 0.1)
    picture.text(INK, f"ems_top {arguments.edge} edge pins, x {spine[0]:.1f} to {spine[1]:.1f} um",
                 left + 0.3, top + 0.7, size=0.4)

    # Render
    height = picture.save(arguments.out, db.DBox(left, 0, right, top + 1.4), arguments.width)
    print(f"pin picture: wrote {arguments.out}, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
