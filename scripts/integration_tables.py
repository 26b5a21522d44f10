#!/usr/bin/env python3
"""Tables of the integration notes from the routed layout and its sign-off."""

import argparse
import csv
import hashlib
import json
import os
import re
import tomllib

from bump_sources import COLUMN_PITCH, PAD, ROW_PITCH, feed_points
from checklib import CheckError, commit_of_checkout, list_table, main, need_file
from layout_shares import read_def

EDGE_TOLERANCE = 1.0
BUFFERS = re.compile(r"^(BUF|HB\d|INV)\w*_ASAP7_75t_")
INVERTERS = re.compile(r"^INV\w*_ASAP7_75t_")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--top-report", required=True, help="report.json of the top's last sign-off run")
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's last sign-off run")
    parser.add_argument("--top-chains", required=True, help="folder of the top's chain files")
    parser.add_argument("--slice-chains", required=True, help="folder of the slice's chain files")
    parser.add_argument("--slice-master", default="ems_slice")
    parser.add_argument("--column-pitch", type=float, default=COLUMN_PITCH, help="um between bump columns")
    parser.add_argument("--row-pitch", type=float, default=ROW_PITCH, help="um between bump rows")
    parser.add_argument("--run", default="")
    parser.add_argument("--out", default="doc/generated")
    return parser.parse_args()


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_of(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1)


def edge_of(x, y, width, height):
    """Nearest die edge of a point, if it lies within the tolerance."""
    distances = {"south": y, "north": height - y, "west": x, "east": width - x}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE:
        return None
    return edge


def span_text(values):
    if min(values) == max(values):
        return f"{min(values):.3f}"
    return f"{min(values):.3f} to {max(values):.3f}"


def read_top(path):
    """Die, pins, blockages, layers and net connections of the routed top DEF."""
    with open(need_file(path, "top DEF")) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    top = {"units": units, "width": die[2] - die[0], "height": die[3] - die[1]}

    # Pins, with every port's layer and centre
    pins = {}
    for statement in section(text, "PINS", path).split(";"):
        head = re.match(r"\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)", statement)
        if not head:
            if statement.strip():
                raise CheckError(f"{path}: unparsed pin {statement.strip()[:80]!r}")
            continue
        name, direction, use = head.groups()
        ports = []
        pattern = (r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                   r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b")
        for layer, *numbers in re.findall(pattern, statement):
            x0, y0, x1, y1, x, y = (int(number) / units for number in numbers)
            ports.append((layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2, x1 - x0, y1 - y0))
        if not ports:
            raise CheckError(f"{path}: pin {name} has no placed port in orientation N")
        pins[name] = {"direction": direction.lower(), "use": use.lower(), "ports": ports}
    top["pins"] = pins

    # Blockages, grouped by box
    blockages = {}
    for kind, x0, y0, x1, y1 in re.findall(
            r"- (LAYER \S+|PLACEMENT)\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
            section(text, "BLOCKAGES", path)):
        box = tuple(int(number) / units for number in (x0, y0, x1, y1))
        blockages.setdefault(box, []).append(kind.replace("LAYER ", ""))
    top["blockages"] = blockages

    # Layers of the signal and the supply wires
    nets = section(text, "NETS", path)
    top["signal_layers"] = sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets)), key=layer_order)
    top["supply_layers"] = sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE",
                                                 section(text, "SPECIALNETS", path))), key=layer_order)

    # Connections of each net, by component pin
    connections = {}
    net_of = {}
    for statement in nets.split(";\n"):
        head = re.match(r"\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", statement)
        if not head:
            continue
        net = head.group(1)
        members = re.findall(r"\( (\S+) (\S+) \)", head.group(2))
        connections[net] = members
        for member in members:
            net_of[member] = net
    top["connections"] = connections
    top["net_of"] = net_of
    return top


def layer_order(layer):
    return int(layer[1:])


def read_lef_macro(path, master):
    """Size, pins and obstruction layers of one macro in a LEF."""
    with open(need_file(path, "LEF")) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {master}\n(.*?)^END {master}$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no macro {master}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise CheckError(f"{path}: no size of {master}")
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", pin_body):
            for numbers in re.findall(r"RECT\s+([-\d. ]+);", rects):
                x0, y0, x1, y1 = (float(number) for number in numbers.split())
                shapes.append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
        if not direction or not shapes:
            raise CheckError(f"{path}: pin {name} without direction or shape")
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1).lower() if use else "signal",
                      "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    obstructed = re.findall(r"LAYER (M\d+) ;", obstruction.group(1)) if obstruction else []
    return float(size.group(1)), float(size.group(2)), pins, sorted(set(obstructed), key=layer_order)


def bit_ranges(bits):
    """Bits as ranges from the highest, such as [18:11], [2:0]."""
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{high}]" for high, low in ranges)


def group_pins(pins, width, height, locate):
    """Rows of port groups: name, direction, bits, edge, layers and span along the edge.

    A bus whose bits stand on two edges, such as the scan chain ports, gives a row for each edge.
    """
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            continue
        places = []
        for layer, x, y in locate(pin):
            edge = edge_of(x, y, width, height)
            if edge is None:
                raise CheckError(f"pin {name} at ({x:.3f}, {y:.3f}) lies on no edge")
            places.append((edge, layer, x if edge in ("north", "south") else y))
        edges = {edge for edge, _, _ in places}
        if len(edges) != 1:
            raise CheckError(f"pin {name} lies on edges {sorted(edges)}")
        groups.setdefault((bus_name(name), edges.pop()), []).append((name, pin, places))
    rows = []
    for (group, edge), members in groups.items():
        layers = {layer for _, _, places in members for _, layer, _ in places}
        along = [position for _, _, places in members for _, _, position in places]
        directions = {pin["direction"] for _, pin, _ in members}
        if len(directions) != 1:
            raise CheckError(f"port group {group} on the {edge} edge has directions {sorted(directions)}")
        bits = [bit_of(name) for name, _, _ in members]
        if None in bits or len(bits) == 1:
            label = f"``{group}``"
        else:
            label = f"``{group}{bit_ranges(bits)}``"
        rows.append((edge, min(along), [label, directions.pop(), str(len(members)), edge,
                                        ", ".join(sorted(layers, key=layer_order)), span_text(along)]))
    rows.sort(key=lambda row: (row[0], row[1]))
    return [row for _, _, row in rows]


def write_generated(path, generator_line, body, check):
    with open(path, "w") as handle:
        handle.write(generator_line + "\n\n" + body)
    check.step(f"wrote {path}")


def outline_tables(top, components, places, slice_master):
    """Outline, slice placement, keep-out and layers of the top."""
    slice_rows = []
    for name in sorted(name for name, master in components.items() if master == slice_master):
        x, y, orient = places[name]
        slice_rows.append([f"``{name}``", f"{x:.3f}, {y:.3f}", orient])
    if not slice_rows:
        raise CheckError(f"no {slice_master} in the top")

    keepout_rows = []
    for (x0, y0, x1, y1), kinds in sorted(top["blockages"].items()):
        layers = sorted((kind for kind in kinds if kind.startswith("M")), key=layer_order)
        blocked = ([f"M{layer_order(layers[0])} to M{layer_order(layers[-1])}"] if layers else [])
        if "PLACEMENT" in kinds:
            blocked.insert(0, "cells")
        keepout_rows.append([f"{x0:.3f}, {y0:.3f} to {x1:.3f}, {y1:.3f}", f"{x1 - x0:.3f} x {y1 - y0:.3f}",
                             f"{(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}", ", ".join(blocked)])
    if not keepout_rows:
        raise CheckError("no blockage in the top")

    power_layers = sorted({port[0] for name, pin in top["pins"].items() if pin["use"] in ("power", "ground")
                           for port in pin["ports"]}, key=layer_order)
    outline_rows = [
        ["Outline", f"{top['width']:.3f} x {top['height']:.3f} um, origin at the south-west corner"],
        ["Signal routing", f"{top['signal_layers'][0]} to {top['signal_layers'][-1]}"],
        ["Supply grid", f"{top['supply_layers'][0]} to {top['supply_layers'][-1]}"],
        ["Supply pins", ", ".join(power_layers)],
    ]
    return "\n".join([
        list_table("Block outline and layers", ["Item", "Value"], outline_rows),
        list_table("Slice placement (um)", ["Instance", "Origin", "Orientation"], slice_rows),
        list_table("Keep-out (um)", ["Box", "Size", "Centre", "Blocked"], keepout_rows),
    ])


def supply_straps(top):
    """Rows of the supply pins: net, layer, count, width and pitch of one net's straps."""
    rows = []
    for name, pin in sorted(top["pins"].items()):
        if pin["use"] not in ("power", "ground"):
            continue
        layers = {port[0] for port in pin["ports"]}
        xs = sorted(port[1] for port in pin["ports"])
        widths = {round(port[3], 3) for port in pin["ports"]}
        pitches = {round(b - a, 3) for a, b in zip(xs, xs[1:])}
        rows.append([f"``{name}``", ", ".join(sorted(layers)), str(len(xs)), ", ".join(f"{w:.3f}" for w in widths),
                     ", ".join(f"{p:.3f}" for p in sorted(pitches)), span_text(xs)])
    return rows


def power_tables(arguments, top):
    """Bump array, feed points and current of each, and the drop of each level."""
    bumps, sources = feed_points(arguments.top_def, arguments.column_pitch, arguments.row_pitch)

    # Check that sign-off was fed at these points
    with open(need_file(arguments.top_config, "top sign-off configuration"), "rb") as handle:
        config = tomllib.load(handle)
    configured = config.get("power", {}).get("sources", {})
    for net, points in sources.items():
        listed = [(round(x, 3), round(y, 3)) for _, x, y in configured.get(net, [])]
        if listed != [(round(x, 3), round(y, 3)) for x, y in points]:
            raise CheckError(f"the feed points of {net} in {arguments.top_config} differ from the routed top: "
                             f"run scripts/bump_sources.py again")

    # Take the power and drops from the last sign-off runs, which must have read these layouts
    reports = {}
    for level, path, layout in (("ems_slice", arguments.slice_report, arguments.slice_def),
                                ("ems_top", arguments.top_report, arguments.top_def)):
        with open(need_file(path, f"{level} sign-off report")) as handle:
            reports[level] = json.load(handle)
        with open(need_file(layout, f"{level} DEF"), "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if reports[level].get("inputs", {}).get(layout) != digest:
            raise CheckError(f"{path} was not made from {layout}: run the sign-off of {level} again")
        for figure in ("ir_drop_pct", "ir_drop_mv"):
            if figure not in reports[level].get("figures", {}):
                raise CheckError(f"{path}: no {figure}")
    figures = reports["ems_top"]["figures"]
    if "power_mw" not in figures:
        raise CheckError(f"{arguments.top_report}: no power_mw")
    supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
    current = figures["power_mw"] / supply

    feed_rows = []
    for net in ("VDD", "VSS"):
        feed_rows.append([f"``{net}``", str(len(bumps[net])), str(len(sources[net])),
                          f"{current / len(bumps[net]):.1f}", f"{current / len(sources[net]):.2f}"])
    array_rows = []
    for y in sorted({y for points in bumps.values() for _, y in points}):
        cells = []
        for net in ("VDD", "VSS"):
            cells.append(", ".join(f"{x:.1f}" for x, row_y in sorted(bumps[net]) if row_y == y) or "none")
        array_rows.append([f"{y:.1f}"] + cells)

    drop_rows = []
    for level, limits_path in (("ems_slice", arguments.slice_limits), ("ems_top", arguments.top_limits)):
        with open(need_file(limits_path, f"{level} limits"), "rb") as handle:
            limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        if limit is None:
            raise CheckError(f"{limits_path}: no ir_drop_pct")
        measured = reports[level]["figures"]
        drop_rows.append([f"``{level}``", f"{limit:g}", f"{measured['ir_drop_pct']:.2f}",
                          f"{measured['ir_drop_mv']:.1f}", reports[level].get("verdict", "none")])

    summary = (f"The bumps are {PAD:.0f} um pads on a checkerboard of {arguments.column_pitch:g} um columns and {arguments.row_pitch:g} um "
               f"rows. Sign-off books {figures['power_mw']:.1f} mW for the whole block at {supply:.2f} V, so "
               f"{current:.0f} mA enter through the feed points of each rail. The currents per bump and per "
               f"point below are that current shared evenly.")
    return "\n".join([
        summary + "\n",
        list_table("Supply pins of the block (um)", ["Net", "Layer", "Straps", "Width", "Pitch", "Centres, x"],
                   supply_straps(top)),
        list_table("Feed points on M9", ["Rail", "Bumps", "Feed points", "mA per bump", "mA per point"],
                   feed_rows),
        list_table("Bump centres (um)", ["y", "VDD bumps at x", "VSS bumps at x"], array_rows),
        list_table("Static IR drop of each level", ["Level", "Share of the supply (%)", "Measured (%)",
                                                      "Measured (mV)", "Sign-off verdict"], drop_rows),
    ])


def slice_tables(arguments):
    """Outline, pins and port budgets of the slice abstract."""
    width, height, pins, obstructed = read_lef_macro(arguments.slice_lef, arguments.slice_master)

    def locate(pin):
        return pin["shapes"]

    port_rows = group_pins(pins, width, height, locate)
    supply_layers = sorted({shape[0] for pin in pins.values() if pin["use"] in ("power", "ground")
                            for shape in pin["shapes"]}, key=layer_order)
    signal_layers = sorted({shape[0] for pin in pins.values() if pin["use"] not in ("power", "ground")
                            for shape in pin["shapes"]}, key=layer_order)
    edges = sorted({row[3] for row in port_rows})
    outline_rows = [
        ["Outline", f"{width:.3f} x {height:.3f} um"],
        ["Signal pins", f"{', '.join(edges)} edge, {', '.join(signal_layers)}"],
        ["Supply pins", ", ".join(supply_layers)],
        ["Obstructed layers", f"{obstructed[0]} to {obstructed[-1]}, whole outline" if obstructed else "none"],
    ]

    # Budgets of the slice ports from its constraints
    clock, period, clock_port = read_clock(arguments.slice_sdc)
    with open(arguments.slice_sdc) as handle:
        sdc = handle.read()
    held = re.findall(r"set_case_analysis \d \[get_ports (\S+)\]", sdc)
    budget_rows = []
    for command, direction in (("set_input_delay", "input"), ("set_output_delay", "output")):
        delays = {}
        for bound in ("max", "min"):
            found = re.findall(rf"{command} .*-{bound} ([\d.]+) ", sdc)
            if len(set(found)) != 1:
                raise CheckError(f"{arguments.slice_sdc}: {command} -{bound} given as {found}")
            delays[bound] = float(found[0])
        names = [row[0] for row in port_rows if row[1] == direction
                 and row[0].strip("`").split("[")[0] not in held + [clock_port]]
        budget_rows.append([direction.capitalize() + "s", ", ".join(names), f"{delays['max']:.0f}",
                            f"{100.0 * delays['max'] / period:.0f}", f"{delays['min']:.0f}"])
    budget_text = (f"The budgets are taken outside the slice on ``{clock}``, from its "
                   f"mean arrival at the slice's port registers. Ports held by case analysis "
                   f"({', '.join(f'``{name}``' for name in held)}) and the clock port have none.")
    return "\n".join([
        list_table("Slice abstract", ["Item", "Value"], outline_rows),
        list_table("Slice port groups (um)", ["Group", "Direction", "Bits", "Edge", "Layers", "Span along the edge"],
                   port_rows),
        budget_text + "\n",
        list_table("Slice port budgets (ps)", ["Ports", "Groups", "Max delay outside", "Share of the period (%)",
                                                "Min delay outside"], budget_rows),
    ])


def read_clock(sdc_path):
    """Name, period and port of the one clock of a constraints file."""
    with open(need_file(sdc_path, "constraints")) as handle:
        clocks = re.findall(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports (\S+)\]", handle.read())
    if len(clocks) != 1:
        raise CheckError(f"{sdc_path}: {len(clocks)} clocks, expected one")
    name, period, port = clocks[0]
    return name, float(period), port


def read_chains(folder):
    rows = []
    with open(need_file(os.path.join(folder, "chains.tsv"), "chain table")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.append(row)
    if not rows:
        raise CheckError(f"{folder}: no chains")
    clocks = {}
    clock_path = os.path.join(folder, "clocks.tsv")
    if os.path.isfile(clock_path):
        with open(clock_path) as handle:
            clocks = {row["chain"]: row["clock"] for row in csv.DictReader(handle, delimiter="\t")}
    return rows, clocks


def trace(top, components, start, forward):
    """Follow a net through buffers and inverters to a top pin; return the pin and the inversion."""
    net = top["net_of"].get(start)
    inverted = False
    for _ in range(64):
        if net is None:
            raise CheckError(f"{start[0]}/{start[1]} is not connected")
        members = top["connections"][net]
        for component, pin in members:
            if component == "PIN":
                return pin, inverted
        side = "A" if forward else "Y"
        steps = [component for component, pin in members
                 if pin == side and BUFFERS.match(components.get(component, ""))]
        if len(steps) != 1:
            raise CheckError(f"net {net} from {start[0]}/{start[1]} reaches no single buffer or top pin")
        inverted ^= bool(INVERTERS.match(components[steps[0]]))
        net = top["net_of"].get((steps[0], "Y" if forward else "A"))
    raise CheckError(f"no top pin within 64 buffers of {start[0]}/{start[1]}")


def scan_table(arguments, top, components):
    top_chains, top_clocks = read_chains(arguments.top_chains)
    slice_chains, _ = read_chains(arguments.slice_chains)
    rows = []
    for chain in top_chains:
        rows.append((bit_of(chain["input"]), [f"``{chain['input']}``", f"``{chain['output']}``", "top",
                                              top_clocks.get(chain["chain"], "not listed"), chain["flops"],
                                              chain["output_inverted"]]))
    slice_clock, _, _ = read_clock(arguments.slice_sdc)
    for instance in sorted(name for name, master in components.items() if master == arguments.slice_master):
        for chain in slice_chains:
            scan_in, inverted_in = trace(top, components, (instance, chain["input"]), forward=False)
            scan_out, inverted_out = trace(top, components, (instance, chain["output"]), forward=True)
            inverted = (chain["output_inverted"] == "yes") ^ inverted_in ^ inverted_out
            rows.append((bit_of(scan_in), [f"``{scan_in}``", f"``{scan_out}``",
                                           f"``{instance}`` chain {chain['chain']}", slice_clock, chain["flops"],
                                           "yes" if inverted else "no"]))
    rows.sort(key=lambda row: row[0])
    return list_table("Scan chains", ["Input", "Output", "Level", "Clock", "Flops", "Output inverted"],
                      [row for _, row in rows])


def body(check):
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    commit = commit_of_checkout()
    run_name = arguments.run or "not named"
    generator_line = (f".. Generated by scripts/integration_tables.py (make integration-tables) from run {run_name}, "
                      f"commit {commit}. Do not edit.")

    # Read the routed top
    check.step(f"read {arguments.top_def}")
    top = read_top(arguments.top_def)
    _, _, components, places = read_def(arguments.top_def)

    # Outline, placement, keep-out and layers
    write_generated(os.path.join(arguments.out, "block_outline.rst"), generator_line,
                    outline_tables(top, components, places, arguments.slice_master), check)

    # Port groups of the top
    def locate(pin):
        return [(layer, x, y) for layer, x, y, _, _ in pin["ports"]]

    port_rows = group_pins(top["pins"], top["width"], top["height"], locate)
    write_generated(os.path.join(arguments.out, "block_ports.rst"), generator_line,
                    list_table("Port groups of the block (um)",
                               ["Group", "Direction", "Bits", "Edge", "Layers", "Span along the edge"], port_rows),
                    check)

    # Supply
    write_generated(os.path.join(arguments.out, "power_feed.rst"), generator_line, power_tables(arguments, top),
                    check)

    # Slice abstract and budgets
    write_generated(os.path.join(arguments.out, "slice_abstract.rst"), generator_line, slice_tables(arguments),
                    check)

    # Scan chains
    write_generated(os.path.join(arguments.out, "scan_chains.rst"), generator_line,
                    scan_table(arguments, top, components), check)


if __name__ == "__main__":
    main("integration-tables", body)
