#!/usr/bin/env python3
"""Floorplan check of the placed slice and top."""

import argparse
import glob
import math
import os
import re
import sys
import tomllib

ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("  pass  " if passed else "  FAIL  ") + text)
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = value[1:-1].split()
            elif re.fullmatch(r"\[expr \{[\d\s.+\-*/()]+\}\]", value):
                settings[name] = float(eval(value[7:-2], {"__builtins__": {}}))
            elif choice := re.fullmatch(r'\[expr \{\[info exists ::env\((\w+)\)\] \? \$::env\(\1\) : '
                                        r'(?:"([^"]*)"|\{([^{}]*)\})\}\]', value):
                # Take the environment's value or the default, as the flow does
                variable, default, default_list = choice.groups()
                if default_list is None:
                    settings[name] = os.environ.get(variable, default)
                else:
                    settings[name] = os.environ.get(variable, default_list).split()
            else:
                try:
                    settings[name] = float(value)
                except ValueError:
                    settings[name] = value
    return settings


def read_tracks(platform, layer, axis="y"):
    """Return a layer's track offset and pitch along one axis from the platform's track script."""
    with open(os.path.join(platform, "openRoad", "make_tracks.tcl")) as handle:
        for line in handle:
            offset = re.match(rf"make_tracks {layer} .*-{axis}_offset ([\d.]+)", line)
            pitch = re.match(rf"make_tracks {layer} .*-{axis}_pitch ([\d.]+)", line)
            if offset and pitch:
                return float(offset.group(1)), float(pitch.group(1))
    raise CheckError(f"no tracks for {layer} in the platform")


def read_track_pitch(platform, layer, axis="y"):
    return read_tracks(platform, layer, axis)[1]


def read_layer_widths(path):
    """Return each routing layer's minimum width from the technology LEF."""
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    if not widths:
        raise CheckError(f"no layer widths in {path}")
    return widths


def pin_group(name):
    """Name the port group of a top pin: a stream, the register port, fill, a slice's or the top's chain ports."""
    match = re.fullmatch(r"(\w+?)\\?\[(\d+)\\?\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    stream = re.fullmatch(r"(ray\d|eye\d)_(valid|data|ready)", base)
    if stream:
        return stream.group(1)
    if base.startswith("reg_"):
        return "reg"
    if base.startswith("fill_"):
        return "fill"
    if base in ("scan_in", "scan_out") and bit is not None:
        return "top_chains" if bit < 3 else f"chain{(bit - 3) // 4}"
    return base


def bus_bit(name):
    match = re.fullmatch(r"(\w+?)\\?\[(\d+)\\?\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise CheckError("no macro sizes in the LEF files")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else None


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise CheckError(f"{path}: no units or die area")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]

        self.components = {}
        components = section(text, "COMPONENTS")
        if components is None:
            raise CheckError(f"{path}: no COMPONENTS")
        for statement in components.split(";"):
            if not statement.strip():
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             statement, re.S)
            if not match:
                raise CheckError(f"{path}: unplaced or unread component: {statement.strip()[:80]}")
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)

        self.pins = {}
        pins = section(text, "PINS")
        if pins is None:
            raise CheckError(f"{path}: no PINS")
        for statement in pins.split(";"):
            if not statement.strip():
                continue
            name = re.match(r"\s*-\s+(\S+)", statement).group(1)
            use = re.search(r"\+ USE (\w+)", statement)
            shapes = []
            for port in re.finditer(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                                    r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement):
                layer, x1, y1, x2, y2, x, y, orient = port.groups()
                if orient not in ("N", "FN", "S", "FS"):
                    raise CheckError(f"{path}: pin {name} turned {orient}")
                x1, x2 = sorted((int(x) + int(x1), int(x) + int(x2)))
                y1, y2 = sorted((int(y) + int(y1), int(y) + int(y2)))
                shapes.append((layer, x1 / self.dbu, y1 / self.dbu, x2 / self.dbu, y2 / self.dbu))
            if not shapes:
                raise CheckError(f"{path}: pin {name} has no placed shape")
            self.pins[name] = (use.group(1) if use else "SIGNAL", shapes)

        self.blockages = []
        blockages = section(text, "BLOCKAGES") or ""
        for match in re.finditer(r"-\s+(LAYER (\w+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 blockages):
            kind = match.group(2) or "PLACEMENT"
            box = [int(value) / self.dbu for value in match.groups()[2:]]
            self.blockages.append((kind, box))

        self.regions = {}
        regions = section(text, "REGIONS") or ""
        for statement in regions.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*?)(?:\+\s+TYPE\s+(\w+))?\s*$", statement, re.S)
            if not match:
                continue
            name, boxes, kind = match.groups()
            points = [int(value) / self.dbu for value in re.findall(r"-?\d+", boxes)]
            self.regions[name] = (kind, [points[index:index + 4] for index in range(0, len(points), 4)])

        self.nets = {}
        self.wire_layers = set()
        nets = section(text, "NETS")
        if nets is None:
            raise CheckError(f"{path}: no NETS")
        for statement in nets.split(";"):
            if not statement.strip():
                continue
            name = re.match(r"\s*-\s+(\S+)", statement).group(1)
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))

        self.special_wires = []
        special = section(text, "SPECIALNETS") or ""
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+ SHAPE \w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                 r"\(\s*(\S+)\s+(\S+)\s*\)", special):
            layer, width, x1, y1, x2, y2 = match.groups()
            x1, y1, width = int(x1), int(y1), int(width)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            # Special wires end flush with their points and spread half their width to the sides
            half = width / 2
            box = [(min(x1, x2) - (half if x1 == x2 else 0)) / self.dbu,
                   (min(y1, y2) - (half if y1 == y2 else 0)) / self.dbu,
                   (max(x1, x2) + (half if x1 == x2 else 0)) / self.dbu,
                   (max(y1, y2) + (half if y1 == y2 else 0)) / self.dbu]
            self.special_wires.append((layer, box))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def component_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if ORIENT_NAMES[orient] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return [x, y, x + width, y + height]


def check_routing_layers(report, design, top_layer, supply_layer):
    top = layer_number(top_layer)
    pin_layers = {shape[0] for use, shapes in design.pins.values() if use not in ("POWER", "GROUND")
                  for shape in shapes}
    report.check(all(layer_number(layer) <= top for layer in pin_layers),
                 f"signal pins on {', '.join(sorted(pin_layers))}, none above {top_layer}")
    report.check(all(layer_number(layer) <= top for layer in design.wire_layers),
                 f"signal wiring on {', '.join(sorted(design.wire_layers)) or 'no layer yet'}, none above {top_layer}")
    supply = {layer for layer, box in design.special_wires}
    report.check(all(layer_number(layer) <= layer_number(supply_layer) for layer in supply),
                 f"supply wiring on {', '.join(sorted(supply, key=layer_number))}, none above {supply_layer}")
    supply_pins = {shape[0] for use, shapes in design.pins.values() if use in ("POWER", "GROUND") for shape in shapes}
    report.check(supply_pins == {supply_layer}, f"supply pins on {', '.join(sorted(supply_pins)) or 'no layer'}, "
                                                f"expected {supply_layer}")


def channel_cells(design, arrays):
    """Cells that drive or capture the pins of the arrays that face a pin
    channel: repeater chains to their registers, ties, and a gate ahead of a
    read data register."""
    masters = {name: component[0] for name, component in design.components.items()}
    nets_of = {}
    for net, connections in design.nets.items():
        for cell, pin in connections:
            nets_of.setdefault(cell, []).append(net)
    is_register = lambda cell: masters.get(cell, "").startswith("SDFH")
    is_repeater = lambda cell: re.match(r"(BUF|INV)x", masters.get(cell, "")) is not None
    is_tie = lambda cell: masters.get(cell, "").startswith("TIE")

    facing = set(arrays)
    allowed = set()
    frontier = []
    for net, connections in design.nets.items():
        if any(cell in facing and pin not in ("rclk", "wclk") for cell, pin in connections):
            frontier.extend(cell for cell, pin in connections if cell not in facing and cell in masters)
    seen = set()
    while frontier:
        cell = frontier.pop()
        if cell in seen:
            continue
        seen.add(cell)
        if is_register(cell) or is_tie(cell):
            allowed.add(cell)
        elif is_repeater(cell):
            allowed.add(cell)
            for net in nets_of.get(cell, []):
                frontier.extend(other for other, pin in design.nets[net] if other in masters)
        else:
            loads = [other for net in nets_of.get(cell, []) for other, pin in design.nets[net] if other != cell]
            registers = [other for other in loads if is_register(other)]
            if registers:
                allowed.add(cell)
                allowed.update(registers)
    return allowed


def channel_strangers(design, settings, sizes, box, arrays):
    """Cells in a pin channel other than those of its arrays, spare groups, taps and fill."""
    allowed = channel_cells(design, arrays)
    strangers = []
    for name, component in design.components.items():
        if component[0] in settings["sram_masters"] or component[0].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if name.startswith("spare_g"):
            continue
        if overlaps(component_box(component, sizes), box) and name not in allowed:
            strangers.append(name)
    return strangers


def check_slice(report, design, settings, sizes, limits):
    print(f"Slice: {len(design.components)} components, die {design.die[2]:.3f} x {design.die[3]:.3f} um")
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]

    # Utilization and aspect
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, x, y, orient in design.components.values()
                    if not master.startswith(("FILLER", "DECAP")))
    utilization = 100.0 * cell_area / (width * height)
    # The outline is sized so that the routed slice meets the target after the
    # cell area has grown by cell_area_growth over the netlist's. A placed slice
    # lies between the two: its utilization is held between the target over
    # that growth and the target, each widened by the tolerance. The routed
    # slice is held to the target itself by the layout shares check.
    target = settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    lowest = target / settings["cell_area_growth"] - tolerance
    highest = target + tolerance
    report.check(lowest <= utilization <= highest,
                 f"placed utilization {utilization:.1f}% (cells, taps and SRAMs over the core), "
                 f"between {lowest:.1f} and {highest:.1f} for a routed target of {target:.0f} +- {tolerance:.0f}")
    aspect = height / width
    report.check(settings["aspect_min"] <= aspect <= settings["aspect_max"],
                 f"aspect {aspect:.2f}, between {settings['aspect_min']:.2f} and {settings['aspect_max']:.2f}")

    # Register file columns
    if "sram_arrangement" in settings:
        check_split_banks(report, design, settings, sizes)
    else:
        check_sram_columns(report, design, settings, sizes)

    # Ports on the east edge, in their halves
    pin_layer = settings["pin_layer"]
    middle = (die[1] + die[3]) / 2
    wrong_edge, wrong_layer, wrong_half = [], [], []
    for name, (use, shapes) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        centre = (y1 + y2) / 2
        if abs(x2 - die[2]) > 1e-3:
            wrong_edge.append(name)
        if layer != pin_layer:
            wrong_layer.append(name)
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        if base.startswith(("ray_", "pix_")) and centre <= middle:
            wrong_half.append(name)
        if base.startswith("fill_") and centre >= middle:
            wrong_half.append(name)
        if base == "clk" and abs(centre - middle) > 0.5:
            wrong_half.append(name)
    signal_count = sum(1 for use, shapes in design.pins.values() if use not in ("POWER", "GROUND"))
    report.check(signal_count > 0 and not wrong_edge, f"{signal_count} ports on the east edge "
                                                      f"({len(wrong_edge)} elsewhere)")
    report.check(not wrong_layer, f"ports on {pin_layer} ({len(wrong_layer)} on other layers)")
    report.check(not wrong_half, f"rays and pixels in the upper half, fill in the lower, clock in the middle "
                                 f"({len(wrong_half)} misplaced{': ' + wrong_half[0] if wrong_half else ''})")

    # Routing layers against the locked limits
    report.check(settings["top_routing_layer"] == limits["routing"]["top_layer"],
                 f"flow routes up to {settings['top_routing_layer']}, limit {limits['routing']['top_layer']}")
    check_routing_layers(report, design, limits["routing"]["top_layer"], limits["routing"]["top_supply_layer"])


def check_sram_columns(report, design, settings, sizes):
    """Hold the base slice's two columns of SRAMs, one for each parity, to the floorplan."""
    die = design.die
    height = die[3] - die[1]

    # SRAM columns
    srams = {}
    for name, component in design.components.items():
        if component[0] in settings["sram_masters"]:
            match = re.search(r"_p(\d)_b(\d)\b", name)
            report.check(match is not None, f"SRAM {name} names its parity and bank")
            if match:
                srams[(int(match.group(1)), int(match.group(2)))] = (name, component)
    columns = int(settings["srams_per_column"])
    report.check(len(srams) == 2 * columns, f"{len(srams)} SRAMs with distinct parity and bank, "
                                            f"expected {2 * columns}")
    if not srams:
        return
    sram_width, sram_height = sizes[next(iter(srams.values()))[1][0]]
    orientation = settings["sram_orientation"]
    for (parity, bank), (name, component) in sorted(srams.items()):
        report.check(ORIENT_NAMES[component[3]] == orientation,
                     f"SRAM p{parity} b{bank} is {ORIENT_NAMES[component[3]]}, pins facing east needs {orientation}")
    outer = {component[1] for (parity, bank), (name, component) in srams.items() if parity == 0}
    inner = {component[1] for (parity, bank), (name, component) in srams.items() if parity == 1}
    report.check(outer == {die[0]}, f"parity 0 column on the west core edge (x {sorted(outer)})")
    report.check(len(inner) == 1, f"parity 1 in one column (x {sorted(inner)})")
    if len(inner) == 1:
        channel = min(inner) - die[0] - sram_width
        expected = settings["sram_channel_width"]
        report.check(abs(channel - expected) <= 0.5,
                     f"pin channel {channel:.3f} um between the columns, expected {expected:.1f}")
    # Columns spread over the height, gaps on the M4 track pitch
    pitch = settings["sram_track_pitch"]
    gap = math.floor((height - columns * sram_height) / (columns - 1) / pitch + 1e-9) * pitch
    step = sram_height + gap
    for (parity, bank), (name, component) in sorted(srams.items()):
        report.check(abs(component[2] - (die[1] + bank * step)) < 1e-3,
                     f"SRAM p{parity} b{bank} at y {component[2]:.3f}, bank {bank} of a column spread with "
                     f"{gap:.3f} um gaps")
    column_top = die[1] + columns * sram_height + (columns - 1) * gap
    report.check(0 <= die[3] - column_top < (columns - 1) * pitch + 1e-6,
                 f"column top {column_top:.3f} um within {columns - 1} track pitches of the core top {die[3]:.3f} um")

    # Pin channel holds only the outer column's registers, with their repeaters and ties, and spare groups
    # The spare groups there serve those registers, which no group east of the SRAMs reaches.
    if len(inner) == 1:
        channel_box = [die[0] + sram_width, die[1], min(inner), die[3]]
        outer = [name for (parity, bank), (name, component) in srams.items() if parity == 0]
        strangers = channel_strangers(design, settings, sizes, channel_box, outer)
        report.check(not strangers, f"pin channel holds only the outer column's registers, repeaters, ties and spares "
                                    f"({len(strangers)} others{': ' + strangers[0] if strangers else ''})")


def check_split_banks(report, design, settings, sizes):
    """Hold the R64 slice's arrays to their arrangement: four columns of four,
    each bank's lo array under its hi array in one column."""
    die = design.die
    arrangement = settings["sram_arrangement"]
    report.check(arrangement in ("A", "B"), f"arrangement {arrangement}, one of A and B")
    if arrangement not in ("A", "B"):
        return
    column_count = int(settings["sram_columns"])
    per_column = int(settings["srams_per_column"])

    # Arrays by parity, bank and half
    arrays = {}
    for name, component in design.components.items():
        if component[0] in settings["sram_masters"]:
            match = re.search(r"_p(\d)_b(\d)\.u_memory_(lo|hi)$", name)
            key = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
            report.check(key is not None and key not in arrays, f"array {name} names its own parity, bank and half")
            if key is not None:
                arrays[key] = (name, component)
    expected = column_count * per_column
    report.check(len(arrays) == expected, f"{len(arrays)} arrays with distinct parity, bank and half, "
                                          f"expected {expected}")
    if len(arrays) != expected:
        return
    sram_width, sram_height = sizes[next(iter(arrays.values()))[1][0]]
    pitch = settings["sram_track_pitch"]
    stack_gap = float(settings.get("sram_stack_gap", 0.0))
    step = math.ceil((sram_height + stack_gap) / pitch - 1e-9) * pitch

    # Expected column, slot and orientation
    # In A column c holds parity c mod 2 of the banks 2(c/2) and 2(c/2)+1, the
    # outer column of each pair mirrored and the inner not. In B column b holds
    # both parities of bank b, parity 0 below parity 1, and every column is
    # mirrored so that its pins face east.
    def column_of(parity, bank):
        return 2 * (bank // 2) + parity if arrangement == "A" else bank

    def slot_of(parity, bank, half):
        pair = bank % 2 if arrangement == "A" else parity
        return 2 * pair + (1 if half == "hi" else 0)

    facing = ["R0" if arrangement == "A" and column % 2 else "MY" for column in range(column_count)]

    # Columns from the west edge
    xs = sorted({component[1] for name, component in arrays.values()})
    report.check(len(xs) == column_count, f"arrays in {len(xs)} columns (x {', '.join(f'{x:.3f}' for x in xs)}), "
                                          f"expected {column_count}")
    if len(xs) != column_count:
        return
    column_at = {x: column for column, x in enumerate(xs)}
    for column, x in enumerate(xs):
        count = sum(1 for name, component in arrays.values() if component[1] == x)
        report.check(count == per_column, f"column {column} at x {x:.3f} holds {count} arrays, expected {per_column}")
    report.check(abs(xs[0] - die[0]) < 1e-3, f"column 0 on the west core edge (x {xs[0]:.3f})")

    # Pin channels between the columns
    # B has a channel after every column but the last, A one inside each
    # pair, whose columns face it, and the pairs abut. A channel is held
    # inside the arrays' halos, because the rows beyond the stacks' ends run
    # through the halos and any logic may stand there.
    channels = []
    channel_width = settings["sram_channel_width"]
    halo = settings["sram_halo"]
    for column in range(column_count - 1):
        gap = xs[column + 1] - xs[column] - sram_width
        if arrangement == "A" and column % 2:
            report.check(abs(gap) < 1e-3, f"columns {column} and {column + 1} abut back to back ({gap:.3f} um apart)")
            continue
        report.check(abs(gap - channel_width) <= 0.5,
                     f"pin channel {gap:.3f} um after column {column}, expected {channel_width:.1f}")
        faced = [column, column + 1] if arrangement == "A" else [column]
        channels.append(([xs[column] + sram_width + halo, die[1], xs[column + 1] - halo, die[3]], faced))

    # Orientation
    for (parity, bank, half), (name, component) in sorted(arrays.items()):
        column = column_at[component[1]]
        orientation = ORIENT_NAMES[component[3]]
        report.check(orientation == facing[column],
                     f"array p{parity} b{bank} {half} is {orientation}, column {column} of arrangement "
                     f"{arrangement} needs {facing[column]}")

    # Arrays on M4 tracks
    # The kit's arrays have their M4 pins at the track offset and pitch from
    # their origin, so an origin a whole number of pitches above the core edge
    # puts every pin on a track.
    for (parity, bank, half), (name, component) in sorted(arrays.items()):
        tracks = (component[2] - die[1]) / pitch
        report.check(abs(tracks - round(tracks)) < 1e-3,
                     f"array p{parity} b{bank} {half} on M4 tracks (y {component[2]:.3f}, {tracks:.2f} pitches of "
                     f"{pitch:.3f} um)")

    # Banks in their columns, lo under hi
    for (parity, bank, half), (name, component) in sorted(arrays.items()):
        column = column_at[component[1]]
        report.check(column == column_of(parity, bank),
                     f"array p{parity} b{bank} {half} in column {column}, "
                     f"arrangement {arrangement} needs {column_of(parity, bank)}")
    for parity, bank in sorted({(parity, bank) for parity, bank, half in arrays}):
        low = arrays[(parity, bank, "lo")][1]
        high = arrays[(parity, bank, "hi")][1]
        space = high[2] - low[2] - sram_height
        report.check(abs(low[1] - high[1]) < 1e-3 and abs(space - (step - sram_height)) < 1e-3,
                     f"bank p{parity} b{bank} lo under hi in one column (x {low[1]:.3f} and {high[1]:.3f}, "
                     f"{space:.3f} um apart, expected {step - sram_height:.3f})")

    # Slots, alike in every column
    heights = {}
    for (parity, bank, half), (name, component) in sorted(arrays.items()):
        in_column = sorted(other[2] for other_name, other in arrays.values() if other[1] == component[1])
        slot = in_column.index(component[2])
        report.check(slot == slot_of(parity, bank, half),
                     f"array p{parity} b{bank} {half} in slot {slot} from the south, "
                     f"arrangement {arrangement} needs {slot_of(parity, bank, half)}")
        heights.setdefault(slot, set()).add(round(component[2], 3))
    for slot, found in sorted(heights.items()):
        report.check(len(found) == 1, f"slot {slot} at one height in every column "
                                      f"(y {', '.join(f'{y:.3f}' for y in sorted(found))})")
    if any(len(found) != 1 for found in heights.values()) or len(heights) != per_column:
        return
    slots = [min(heights[slot]) for slot in range(per_column)]

    # Split gap
    # B opens a gap of about the settings' split gap, on M4 pitches, between
    # the two pairs of every stack for the wiring from the channels to the
    # logic. In A the pairs stand one stack gap apart, as the arrays of a pair do.
    middle = per_column // 2
    split = slots[middle] - slots[middle - 1] - sram_height
    if arrangement == "B":
        expected_split = math.ceil(settings["sram_split_gap"] / pitch - 1e-9) * pitch + step - sram_height
        report.check(abs(split - expected_split) < 1e-3,
                     f"split gap {split:.3f} um between the pairs, {settings['sram_split_gap']:.0f} um "
                     f"on M4 pitches gives {expected_split:.3f}")
    else:
        report.check(abs(split - (step - sram_height)) < 1e-3,
                     f"pairs stand one stack gap apart without a split gap ({split:.3f} um apart)")

    # Stacks centred in the core height
    below = slots[0] - die[1]
    above = die[3] - slots[-1] - sram_height
    report.check(0 <= above - below < 2 * pitch + 1e-6,
                 f"stacks centred in the core height, {below:.3f} um below and {above:.3f} um above")

    # Channel regions and contents
    for index, (box, faced) in enumerate(channels):
        region = design.regions.get(f"sram_channel{index}")
        covers = region is not None and region[0] == "FENCE" and len(region[1]) == 1 \
            and all(abs(edge - other) < 1e-3 for edge, other in zip(region[1][0], box))
        found = "none" if region is None else f"{region[0]} " + ", ".join(
            "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*area) for area in region[1])
        report.check(covers, f"exclusive region sram_channel{index} over the channel from x {box[0]:.3f} to "
                             f"{box[2]:.3f}, the whole height ({found})")
        facing_arrays = [name for (parity, bank, half), (name, component) in arrays.items()
                         if column_at[component[1]] in faced]
        strangers = channel_strangers(design, settings, sizes, box, facing_arrays)
        report.check(not strangers, f"pin channel {index} holds only the registers, repeaters and ties of "
                                    f"{'columns' if len(faced) > 1 else 'column'} "
                                    f"{' and '.join(str(column) for column in faced)}, and spares "
                                    f"({len(strangers)} others{': ' + strangers[0] if strangers else ''})")


def check_top(report, design, settings, sizes, limits):
    print(f"Top: {len(design.components)} components, die {design.die[2]:.3f} x {design.die[3]:.3f} um")
    die = design.die
    slices = {name: component for name, component in design.components.items()
              if component[0] == settings["slice_master"]}
    report.check(len(slices) == 4, f"{len(slices)} slices, expected 4")
    boxes = {}
    for name, component in sorted(slices.items()):
        index = int(re.search(r"(\d+)$", name).group(1))
        east, south = index & 1, (index >> 1) & 1
        expected = "MY" if east else "R0"
        report.check(ORIENT_NAMES[component[3]] == expected,
                     f"{name} is {ORIENT_NAMES[component[3]]}, expected {expected}")
        boxes[index] = component_box(component, sizes)
        centre_x = (boxes[index][0] + boxes[index][2]) / 2
        centre_y = (boxes[index][1] + boxes[index][3]) / 2
        report.check((centre_x > (die[0] + die[2]) / 2) == bool(east)
                     and (centre_y < (die[1] + die[3]) / 2) == bool(south),
                     f"{name} in the {'south' if south else 'north'}-{'east' if east else 'west'} quarter")
    if len(boxes) != 4:
        return

    # Channels and spine
    limit = settings["channel_limit"]
    gaps = {
        "west edge": min(boxes[0][0], boxes[2][0]) - die[0],
        "east edge": die[2] - max(boxes[1][2], boxes[3][2]),
        "south edge": min(boxes[2][1], boxes[3][1]) - die[1],
        "north edge": die[3] - max(boxes[0][3], boxes[1][3]),
        "between pairs": min(boxes[0][1], boxes[1][1]) - max(boxes[2][3], boxes[3][3]),
    }
    for name, gap in gaps.items():
        report.check(0 <= gap <= limit, f"channel at the {name} {gap:.3f} um, at most {limit:.0f}")
    spine = [max(boxes[0][2], boxes[2][2]), die[1], min(boxes[1][0], boxes[3][0]), die[3]]
    report.check(abs((spine[2] - spine[0]) - settings["spine_width"]) <= 2.0,
                 f"spine {spine[2] - spine[0]:.3f} um wide, planned {settings['spine_width']:.0f}")

    # Keep-out
    half = settings["keepout_size"] / 2 + settings["keepout_halo"]
    centre_x = (spine[0] + spine[2]) / 2
    centre_y = die[1] + (die[3] - die[1]) * settings["keepout_height_fraction"]
    keepout = [centre_x - half, centre_y - half, centre_x + half, centre_y + half]
    covered = lambda box: box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3 \
        and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3
    for kind in ["PLACEMENT"] + settings["keepout_layers"]:
        report.check(any(blocked == kind and covered(box) for blocked, box in design.blockages),
                     f"keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) "
                     f"blocked for {'cells' if kind == 'PLACEMENT' else 'routing on ' + kind}")
    inside = [name for name, component in design.components.items()
              if overlaps(component_box(component, sizes), keepout)]
    report.check(not inside, f"no cell in the keep-out ({len(inside)}{': ' + inside[0] if inside else ''})")
    blocked_layers = set(settings["keepout_layers"])
    crossing = [layer for layer, box in design.special_wires if layer in blocked_layers and overlaps(box, keepout)]
    report.check(not crossing, f"no supply wire through the keep-out on {settings['keepout_layers'][0]} to {settings['keepout_layers'][-1]} "
                               f"({len(crossing)})")

    # Ports
    north_scan_bits = {int(bit) for bit in settings.get("north_scan_bits", [])}

    def side_of(name):
        match = re.fullmatch(r"(\w+)\\?\[(\d+)\\?\]", name)
        base = match.group(1) if match else name
        if match and base in ("scan_in", "scan_out") and int(match.group(2)) in north_scan_bits:
            return "north"
        north = any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in settings["north_ports"])
        south = any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in settings["south_ports"])
        if north == south:
            raise CheckError(f"port {name} matches neither or both edges in the settings")
        return "north" if north else "south"

    counts = {"north": 0, "south": 0}
    layers_used = {"north": set(), "south": set()}
    places = {}
    misplaced = []
    for name, (use, shapes) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        side = side_of(name)
        layer, x1, y1, x2, y2 = shapes[0]
        counts[side] += 1
        layers_used[side].add(layer)
        places.setdefault((side, layer), []).append(((x1 + x2) / 2, name))
        on_edge = abs(y2 - die[3]) < 1e-3 if side == "north" else abs(y1 - die[1]) < 1e-3
        over_spine = spine[0] <= x1 and x2 <= spine[2]
        if not on_edge or not over_spine or layer not in settings[f"{side}_pin_layers"]:
            misplaced.append(name)
    for side in ("north", "south"):
        report.check(counts[side] > 0, f"{counts[side]} ports on the {side} edge over the spine, "
                                       f"on {', '.join(sorted(layers_used[side]))}")
    report.check(not misplaced, f"ports on their edge, over the spine, on their layers "
                                f"({len(misplaced)} misplaced{': ' + misplaced[0] if misplaced else ''})")
    report.check(layers_used["north"] == set(settings["north_pin_layers"]),
                 f"north ports share {', '.join(settings['north_pin_layers'])}")

    # Neighbouring ports on one layer stand at least two tracks apart
    close = []
    for (side, layer), found in sorted(places.items()):
        pitch = settings["track_pitches"][layer]
        found.sort()
        for (x, name), (next_x, next_name) in zip(found, found[1:]):
            if next_x - x < 2 * pitch - 1e-3:
                close.append(f"{name} and {next_name} on {layer} {next_x - x:.3f} um apart")
    report.check(not close, f"ports on one layer at least two tracks apart ({len(close)} pairs closer"
                            f"{': ' + close[0] if close else ''})")

    check_pin_plan(report, design, settings, spine, places)

    report.check(settings["top_routing_layer"] == limits["routing"]["top_layer"],
                 f"flow routes up to {settings['top_routing_layer']}, limit {limits['routing']['top_layer']}")
    check_routing_layers(report, design, limits["routing"]["top_layer"], limits["routing"]["top_supply_layer"])


def check_pin_plan(report, design, settings, spine, places):
    """Hold the top's pins to the pin plan: groups in plan order, contiguous and in bit order, and the clock pins."""
    die = design.die
    edges = {"north": [], "south": []}
    for (side, layer), found in places.items():
        for x, name in found:
            edges[side].append((x, name, layer))
    for side in edges:
        edges[side].sort()

    # Groups in the plan's order, each contiguous
    for side in ("north", "south"):
        pins = edges[side]
        order = []
        for x, name, layer in pins:
            group = pin_group(name)
            if not order or order[-1] != group:
                order.append(group)
        planned = settings[f"{side}_pin_plan"]
        report.check(order == planned, f"{side} groups in the plan's order from the west "
                                       f"({' '.join(order) if order != planned else len(order)})")
        members = {}
        for index, (x, name, layer) in enumerate(pins):
            members.setdefault(pin_group(name), []).append(index)
        foreign = []
        for group, indices in members.items():
            for index in range(min(indices), max(indices) + 1):
                if pin_group(pins[index][1]) != group:
                    foreign.append(f"{pins[index][1]} inside {group}")
        report.check(not foreign, f"{side} groups contiguous, no foreign pin inside a group "
                                  f"({len(foreign)}{': ' + foreign[0] if foreign else ''})")

        # Bits in order from the west within each bus of a group
        disorder = []
        buses = {}
        for x, name, layer in pins:
            base, bit = bus_bit(name)
            if bit is not None:
                buses.setdefault((pin_group(name), base), []).append((x, bit))
        for (group, base), bits in sorted(buses.items()):
            bits.sort()
            for (x, bit), (next_x, next_bit) in zip(bits, bits[1:]):
                if next_bit < bit:
                    disorder.append(f"{base}[{bit}] west of {base}[{next_bit}]")
        report.check(not disorder, f"{side} buses in bit order from the west "
                                   f"({len(disorder)} out of order{': ' + disorder[0] if disorder else ''})")

    # Clock pins: layer, width and free tracks
    offset, pitch = settings["m7_tracks"]
    signal_width = settings["layer_widths"]["M7"]
    clock_width = settings["clock_pin_width"]
    for name in settings["clock_pins"]:
        if name not in design.pins:
            report.check(False, f"{name} has a pin")
            continue
        layer, x1, y1, x2, y2 = design.pins[name][1][0]
        side = next(side for side, pins in edges.items() if any(other == name for x, other, pin_layer in pins))
        m7_pins = [(x, other) for x, other, pin_layer in edges[side] if pin_layer == "M7"]
        report.check(layer == "M7", f"{name} on M7 (on {layer})")
        width = x2 - x1
        report.check(abs(width - clock_width) < 1e-3 and width > signal_width,
                     f"{name} {width:.3f} um wide, planned {clock_width:.3f} against a signal pin's {signal_width:.3f}")
        centre = (x1 + x2) / 2
        nearest = min((abs(x - centre) for x, other in m7_pins if other != name), default=float("inf"))
        clearance = settings["clock_pin_clearance"]
        report.check(nearest >= clearance * pitch - 1e-3,
                     f"{name} with its nearest M7 pin {nearest / pitch:.1f} tracks away, at least {clearance:.0f}")

    # clk on the M7 track nearest the trunk that is clear of the straps
    if "clk" in design.pins:
        layer, x1, y1, x2, y2 = design.pins["clk"][1][0]
        reach = settings["strap_reach"]
        margin = settings["strap_margin"]
        excluded = [(box[0] - margin, box[2] + margin) for layer_name, box in design.special_wires
                    if layer_name in ("M5", "M7") and box[3] - box[1] > 10 * (box[2] - box[0])
                    and (box[1] <= die[1] + reach or box[3] >= die[3] - reach)]
        trunk = (spine[0] + spine[2]) / 2
        half = clock_width / 2
        first = int((trunk - 5 - offset) / pitch)
        tracks = [offset + index * pitch for index in range(first, first + int(10 / pitch))]
        clear = [x for x in tracks if all(x + half <= left or x - half >= right for left, right in excluded)]
        expected = min(clear, key=lambda x: abs(x - trunk)) if clear else None
        centre = (x1 + x2) / 2
        report.check(expected is not None and abs(centre - expected) < pitch / 2,
                     f"clk at {centre:.3f} um, on the M7 track nearest the trunk at {trunk:.3f} um clear of the straps "
                     f"({'none' if expected is None else f'{expected:.3f}'})")

    # cfg_clk beside the register port
    for side, pins in edges.items():
        names = [name for x, name, layer in pins]
        if "cfg_clk" in names:
            index = names.index("cfg_clk")
            beside = [names[other] for other in (index - 1, index + 1) if 0 <= other < len(names)]
            report.check(any(pin_group(name) == "reg" for name in beside),
                         f"cfg_clk beside the register port (between {' and '.join(beside)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slice-def")
    parser.add_argument("--slice-settings")
    parser.add_argument("--platform-settings", default="flow/common/setup.tcl")
    parser.add_argument("--slice-limits", default="signoff/ems_slice.limits.toml")
    parser.add_argument("--top-def")
    parser.add_argument("--top-settings")
    parser.add_argument("--top-limits", default="signoff/ems_top.limits.toml")
    parser.add_argument("--slice-lef")
    arguments = parser.parse_args()
    if not arguments.slice_def and not arguments.top_def:
        parser.error("give --slice-def, --top-def or both")
    if bool(arguments.slice_def) != bool(arguments.slice_settings):
        parser.error("--slice-def and --slice-settings go together")

    report = Report()
    try:
        lefs = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
        lefs += glob.glob(os.path.join(arguments.platform, "lef", "fakeregfile_*.lef"))
        if arguments.slice_lef:
            lefs.append(arguments.slice_lef)
        sizes = read_lef_sizes(lefs)

        platform = read_settings(arguments.platform_settings)
        if arguments.slice_def:
            settings = {**platform, **read_settings(arguments.slice_settings)}
            settings["sram_track_pitch"] = read_track_pitch(arguments.platform, "M4")
            with open(arguments.slice_limits, "rb") as handle:
                limits = tomllib.load(handle)
            print(f"Reading {arguments.slice_def}")
            check_slice(report, Def(arguments.slice_def), settings, sizes, limits)

        if arguments.top_def:
            if not arguments.top_settings or not arguments.slice_lef:
                raise CheckError("the top check needs --top-settings and --slice-lef")
            settings = {**platform, **read_settings(arguments.top_settings)}
            pin_layers = set(settings["north_pin_layers"] + settings["south_pin_layers"])
            settings["track_pitches"] = {layer: read_track_pitch(arguments.platform, layer, "x") for layer in pin_layers}
            settings["m7_tracks"] = read_tracks(arguments.platform, "M7", "x")
            tech_lefs = glob.glob(os.path.join(arguments.platform, "lef", "asap7_tech_*.lef"))
            if len(tech_lefs) != 1:
                raise CheckError(f"expected one technology LEF in the platform, found {len(tech_lefs)}")
            settings["layer_widths"] = read_layer_widths(tech_lefs[0])
            with open(arguments.top_limits, "rb") as handle:
                limits = tomllib.load(handle)
            print(f"Reading {arguments.top_def}")
            check_top(report, Def(arguments.top_def), settings, sizes, limits)
    except Exception as error:
        print(f"  FAIL  check could not run: {error!r}")
        return 1

    if report.failures:
        print(f"Floorplan check FAILED: {report.failures} failures")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
