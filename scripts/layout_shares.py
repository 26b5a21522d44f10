#!/usr/bin/env python3
"""Hold buffer, SLVT, utilization and spare cell shares of the routed levels."""

import argparse
import csv
import glob
import os
import re

from check_floorplan import read_lef_sizes
from checklib import SRAM, CheckError, main, need_file

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
SLVT = re.compile(r"_ASAP7_75t_SL$")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SLICE_SRAMS = 8 * 128 // int(re.match(r"fakeregfile_(\d+)x", SRAM).group(1))

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC_DFF)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")
SPARE_NAME = re.compile(r"^(spare_g\d+)_(\w+)$")

# Spare group roles and the family of each
SPARE_ROLES = {
    "inv_x1_0": "INVx1", "inv_x1_1": "INVx1", "inv_x2_0": "INVx2", "inv_x2_1": "INVx2",
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor2": "XOR2x1", "buf": "BUFx4",
    "delay_0": "HB1xp67", "delay_1": "HB1xp67", "flop_0": "SDFHx1", "flop_1": "SDFHx1",
    "tie_high": "TIEHIx1", "tie_low": "TIELOx1",
}
SPARE_FLOPS = ("flop_0", "flop_1")
SPARE_FLOP_FAMILY = re.compile(r"^SDFHx\d+$")
SPARE_TIES = ("tie_high", "tie_low")
TIE_OUTPUTS = {"TIEHIx1": "H", "TIELOx1": "L"}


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
    parser.add_argument("--slice-spares", required=True, help="spare plan of the slice (tab separated)")
    parser.add_argument("--top-spares", required=True, help="spare plan of the top (tab separated)")
    parser.add_argument("--slice-spare-pct", type=float, nargs=2, default=[1.0, 1.5],
                        help="aim and limit of the slice's spare share of logic area")
    parser.add_argument("--top-spare-pct", type=float, nargs=2, default=[3.0, 3.0],
                        help="aim and limit of the top's spare share of logic area")
    parser.add_argument("--spare-reach", type=float, default=30.0,
                        help="um, Manhattan from any register to the nearest group")
    parser.add_argument("--slice-clocks", nargs="+", default=["clk"])
    parser.add_argument("--top-clocks", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--revision-rtl", required=True, help="RTL that sets the ID revision (REVISION)")
    parser.add_argument("--revision-tie", default="u_registers.g_revision[{bit}].u_tie.u_tie_{kind}",
                        help="instance of each revision tie, with {bit} and {kind} (high or low)")
    parser.add_argument("--revision-bits", type=int, default=8)
    parser.add_argument("--max-tie-gap", type=float, default=1.0, help="um between the two ties of a pair")
    parser.add_argument("--slice-change", help="reconnection list of a metal-only change of the slice")
    parser.add_argument("--top-change", help="reconnection list of a metal-only change of the top")
    parser.add_argument("--slice-base-def", help="routed slice that the slice's change was made from")
    parser.add_argument("--top-base-def", help="routed top that the top's change was made from")
    parser.add_argument("--change-name", help="prefix of the change's new nets (default: the list's folder)")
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


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_nets(path):
    """{port: (net, direction)} and {net: [(instance, pin)]} of a DEF, ports as ("PIN", port)."""
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    ports = {}
    nets = {}
    section = None
    net = None
    collecting = False
    with open(need_file(path, "DEF")) as handle:
        for line in handle:
            if line.startswith("PINS "):
                section = "pins"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", line)
                if match:
                    ports[match.group(1)] = (match.group(2), match.group(3))
            elif section == "nets":
                text = line.lstrip()
                if text.startswith("- "):
                    words = text.split(None, 2)
                    net = words[1]
                    nets[net] = []
                    text = words[2] if len(words) > 2 else ""
                    collecting = True
                elif not collecting:
                    continue
                head = re.split(r"[+;]", text, maxsplit=1)
                nets[net].extend(connection.findall(head[0]))
                if len(head) > 1:
                    collecting = False
    if not nets:
        raise CheckError(f"{path}: no nets")
    return ports, nets


def read_pin_directions(lefs):
    """{master: {pin: direction}} of the LEF macros."""
    directions = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[:2] == ["END", macro]:
                    macro = None
                    pin = None
    return directions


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


def family(master):
    return KIT_CELL.sub("", master)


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
    return mix


class Netlist:
    """Connections of one level's DEF, with the direction of every pin."""

    def __init__(self, level, path, components, directions):
        self.level = level
        self.components = components
        self.directions = directions
        self.ports, self.nets = read_nets(path)
        self.pins = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.pins.setdefault(instance, {})[pin] = net
        unknown = sorted({master for master in components.values() if master not in directions})
        if unknown:
            raise CheckError(f"{level}: no LEF pins of {', '.join(unknown[:5])}")

    def direction(self, instance, pin):
        if instance == "PIN":
            direction = self.ports.get(pin, (None, None))[1]
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        return self.directions[self.components[instance]].get(pin)

    def drivers(self, net):
        return [end for end in self.nets.get(net, []) if self.direction(*end) == "OUTPUT"]

    def loads(self, net):
        return [end for end in self.nets.get(net, []) if self.direction(*end) == "INPUT"]

    def net_of(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def trace(self, net, limit=64):
        """Port behind a net through buffers and inverters: (port, cells passed, inverters, why not)."""
        passed = 0
        inverters = 0
        for _ in range(limit):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, passed, inverters, f"net {unescape(net)} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, passed, inverters, ""
            master = self.components[instance]
            if CLOCK_GATE.match(master):
                return None, passed, inverters, f"gated by {unescape(instance)} ({master})"
            if not REPEATER.match(master):
                return None, passed, inverters, f"driven by {unescape(instance)} ({master})"
            inputs = [name for name, direction in self.directions[master].items()
                      if direction == "INPUT" and name in self.pins.get(instance, {})]
            if len(inputs) != 1:
                return None, passed, inverters, f"{unescape(instance)} has {len(inputs)} connected inputs"
            passed += 1
            inverters += 1 if INVERTER.match(master) else 0
            net = self.net_of(instance, inputs[0])
        return None, passed, inverters, f"more than {limit} cells deep"

    def tie_driven(self, net):
        drivers = self.drivers(net) if net else []
        return len(drivers) == 1 and drivers[0][0] != "PIN" and bool(TIE.match(self.components[drivers[0][0]]))


def pin_label(end):
    instance, pin = end
    return f"{unescape(instance)}/{pin}"


def read_change(path):
    """Layers and moves of a reconnection list, each move as (kind, pin, net, line number)."""
    layers = []
    moves = []
    with open(need_file(path, "reconnection list")) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "layers":
                layers += words[1:]
            elif words[0] == "loads" and len(words) == 3:
                moves.append(("loads", words[1], words[2], number))
            elif len(words) == 2:
                moves.append(("pin", words[0], words[1], number))
            else:
                raise CheckError(f"{path}:{number}: expected a pin and a net, loads, or layers")
    if not layers or not moves:
        raise CheckError(f"{path}: no layers or no reconnections")
    return layers, moves


def resolve_change(path, name, base):
    """{(instance, pin): (net in the base, net it moves to)} of a list, resolved on its base as the flow does."""
    layers, moves = read_change(path)
    instances = {unescape(instance): instance for instance in base.components}
    nets = {unescape(net): net for net in base.nets}

    def find_pin(text, number):
        instance, slash, pin = text.rpartition("/")
        if not slash or instance not in instances:
            raise CheckError(f"{path}:{number}: no instance for pin {text} in the base")
        instance = instances[instance]
        if pin not in base.directions[base.components[instance]]:
            raise CheckError(f"{path}:{number}: {base.components[instance]} has no pin {pin}")
        return instance, pin

    moved = {}
    for kind, pin_text, net_text, number in moves:
        # Take a pin's net and a named net from the base
        if "/" in net_text:
            target = base.net_of(*find_pin(net_text, number))
            if not target:
                raise CheckError(f"{path}:{number}: {net_text} is on no net in the base")
        elif net_text in nets:
            target = nets[net_text]
        elif net_text.startswith(f"{name}_"):
            target = net_text
        else:
            raise CheckError(f"{path}:{number}: no net {net_text} in the base, and a new net must begin with {name}_")

        # Move every load but the scan inputs on a loads line
        ends = [find_pin(pin_text, number)]
        if kind == "loads":
            source = base.net_of(*ends[0])
            ends = [(instance, pin) for instance, pin in base.nets.get(source, [])
                    if instance != "PIN" and base.direction(instance, pin) == "INPUT"
                    and not (pin == "SI" and SEQUENTIAL.match(base.components[instance]))]
            if not ends:
                raise CheckError(f"{path}:{number}: {pin_text} has no loads but scan inputs in the base")
        for end in ends:
            old = base.net_of(*end)
            if old == target:
                raise CheckError(f"{path}:{number}: {pin_label(end)} is already on {unescape(target)} in the base")
            if end in moved:
                raise CheckError(f"{path}:{number}: {pin_label(end)} moves twice")
            moved[end] = (old, target)
    return layers, moved


def check_change(check, level, netlist, path, base_path, directions, arguments):
    """Judge every net that a reconnection list changes; return the pins that it moves."""
    if not base_path:
        raise CheckError(f"{level}: a reconnection list needs the routed base that the change was made from")
    name = arguments.change_name or os.path.basename(os.path.dirname(os.path.abspath(path)))
    check.step(f"{level}: change {name} from {path}, resolved on {base_path}")
    _, _, components, _ = read_def(base_path)
    base = Netlist(level, base_path, components, directions)
    layers, moved = resolve_change(path, name, base)

    # Apply the moves to the base's nets
    expected = {}
    for old, target in moved.values():
        for net in (old, target):
            if net and net not in expected:
                expected[net] = set(base.nets.get(net, []))
    for end, (old, target) in moved.items():
        if old:
            expected[old].discard(end)
        expected[target].add(end)
    spare_pins = [end for end in moved if SPARE_NAME.match(end[0])]
    spares = {instance for instance, _ in spare_pins}
    check.step(f"{level}: {len(moved)} pins move, {len(spare_pins)} of them on {len(spares)} spares, "
               f"{len(expected)} nets change, layers {' '.join(layers)}")

    def net_in_layout(end):
        if end[0] == "PIN":
            return netlist.ports.get(end[1], (None, None))[0]
        return netlist.net_of(*end)

    # Hold each changed net to the pins that the list leaves on it
    for net in sorted(expected, key=unescape):
        ends = expected[net]
        if not ends:
            continue
        places = {end: net_in_layout(end) for end in ends}
        held = [place for place in places.values() if place]
        actual = max(sorted(set(held)), key=held.count) if held else None
        faults = [f"{pin_label(end)} on {unescape(place) if place else 'no net'}"
                  for end, place in sorted(places.items()) if place != actual or not place]
        extra = sorted(pin_label(end) for end in set(netlist.nets.get(actual, [])) - ends) if actual else []
        if extra and actual == net:
            faults.append(f"{listed(extra)} on it too")
        elif extra:
            faults.append(f"its pins on {unescape(actual)} with {listed(extra)}")
        if actual:
            drivers = len(netlist.drivers(actual))
            if drivers != 1:
                faults.append(f"{drivers} drivers")
        joined = [pin_label(end) for end, (_, target) in sorted(moved.items()) if target == net]
        left = [pin_label(end) for end, (old, _) in sorted(moved.items()) if old == net]
        check.verdict(not faults, f"{level}: net {unescape(net)} after {name} holds exactly its {len(ends)} "
                      f"pin{'s' if len(ends) > 1 else ''} and one driver"
                      + (f", joined by {listed(joined)}" if joined else "")
                      + (f", left by {listed(left)}" if left else "")
                      + (f", not {listed(faults, separator='; ')}" if faults else ""))
    return frozenset(moved)


def read_plan(path):
    """{group: (x, y, domain, [cells])} of a spare plan; x, y and domain may be None."""
    with open(need_file(path, "spare plan")) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "group" not in rows[0] or "cells" not in rows[0]:
        raise CheckError(f"{path}: no header with group and cells, or no groups")
    plan = {}
    for row in rows:
        cells = [cell.strip() for cell in (row["cells"] or "").split(",") if cell.strip()]
        point = None
        if row.get("x_um") and row.get("y_um"):
            point = (float(row["x_um"]), float(row["y_um"]))
        plan[row["group"].strip()] = (point, (row.get("domain") or "").strip() or None, cells)
    return plan


def listed(items, limit=6, separator=", "):
    more = f"{separator}and {len(items) - limit} more" if len(items) > limit else ""
    return separator.join(items[:limit]) + more


def centre(name, components, places, sizes):
    x, y, orient = places[name]
    width, height = sizes[components[name]]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x + width / 2, y + height / 2


def check_spares(check, level, netlist, places, sizes, mix, plan, clocks, aim_limit, arguments,
                 listed_pins=frozenset()):
    """Judge the spare groups of one level against its plan; return the spare area.

    Pins that a reconnection list moves are judged by their nets, not as spares.
    """
    components = netlist.components

    # Collect the groups in the DEF
    groups = {}
    for name, master in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    cells = sum(len(members) for members in groups.values())
    check.step(f"{level}: {len(plan)} groups in the plan, {len(groups)} with {cells} cells in the DEF")

    # Compare the groups with the plan and the roles
    missing_groups = sorted(set(plan) - set(groups))
    check.verdict(not missing_groups, f"{level}: every planned group in the DEF"
                  + (f", missing {listed(missing_groups)}" if missing_groups else ""))
    extra_groups = sorted(set(groups) - set(plan))
    check.verdict(not extra_groups, f"{level}: every group in the DEF planned"
                  + (f", unplanned {listed(extra_groups)}" if extra_groups else ""))
    # Repair may resize the spare flops, which are left free for the tree builder, so any drive passes.
    incomplete = []
    resized = []
    for group in sorted(set(plan) & set(groups)):
        members = groups[group]
        absent = [role for role in SPARE_ROLES if role not in members]
        absent += [cell for cell in plan[group][2] if cell not in components]
        wrong = []
        for role, name in sorted(members.items()):
            kind = family(components[name])
            if role not in SPARE_ROLES:
                wrong.append(f"{name} has no role in a group")
            elif role in SPARE_FLOPS and kind != SPARE_ROLES[role] and SPARE_FLOP_FAMILY.match(kind):
                resized.append(f"{name} ({components[name]})")
            elif kind != SPARE_ROLES[role]:
                wrong.append(f"{name} is {components[name]}")
        if absent or wrong:
            incomplete.append(f"{group} ({', '.join(absent + wrong)})")
    check.verdict(not incomplete, f"{level}: every group holds its {len(SPARE_ROLES)} cells of the planned kinds"
                  + (f", not {listed(incomplete, separator='; ')}" if incomplete else ""))
    if resized:
        check.step(f"{level}: {len(resized)} spare flops resized by repair: {listed(resized)}")
    if not groups:
        return 0.0

    # Check gate inputs tied and outputs open
    taken = sorted(pin_label(end) for end in listed_pins if SPARE_NAME.match(end[0]))
    if taken:
        check.step(f"{level}: {len(taken)} spare pins taken by the change: {listed(taken, limit=24)}")
    loaded = []
    floating = []
    for group, members in sorted(groups.items()):
        for role, name in sorted(members.items()):
            if role in SPARE_FLOPS or role in SPARE_TIES:
                continue
            for pin, direction in netlist.directions[components[name]].items():
                if (name, pin) in listed_pins:
                    continue
                net = netlist.net_of(name, pin)
                if direction == "OUTPUT" and net and netlist.loads(net):
                    count = len(netlist.loads(net))
                    loaded.append(f"{name}/{pin} ({count} load{'s' if count > 1 else ''} on {unescape(net)})")
                elif direction == "INPUT" and not netlist.tie_driven(net):
                    floating.append(f"{name}/{pin}")
    check.verdict(not loaded, f"{level}: every spare gate output without a load"
                  + (f", not {listed(loaded)}" if loaded else ""))
    check.verdict(not floating, f"{level}: every spare gate input on a tie"
                  + (f", not {listed(floating)}" if floating else ""))

    # Trace each spare flop's clock, scan enable and tied D
    flop_faults = []
    domains = {}
    for group, members in sorted(groups.items()):
        planned_domain = plan.get(group, (None, None, []))[1]
        for role in SPARE_FLOPS:
            name = members.get(role)
            if not name:
                continue
            port, _, inverters, why = netlist.trace(netlist.net_of(name, "CLK"))
            if (name, "CLK") in listed_pins:
                domains.setdefault(group, set()).add(port or "changed")
            elif port is None:
                flop_faults.append(f"{name} CLK not on an ungated tree ({why})")
            elif port not in clocks or inverters % 2:
                flop_faults.append(f"{name} CLK from {port} through {inverters} inverters")
            elif planned_domain and port != planned_domain:
                flop_faults.append(f"{name} CLK on {port}, planned on {planned_domain}")
            else:
                domains.setdefault(group, set()).add(port)
            port, _, inverters, why = netlist.trace(netlist.net_of(name, "SE"))
            if (name, "SE") not in listed_pins and (port != arguments.scan_enable or inverters % 2):
                flop_faults.append(f"{name} SE not on the {arguments.scan_enable} tree ({why or port})")
            if (name, "D") not in listed_pins and not netlist.tie_driven(netlist.net_of(name, "D")):
                flop_faults.append(f"{name} D not tied")
            scan_in = netlist.net_of(name, "SI")
            scan_out = netlist.net_of(name, "QN")
            stitched = not netlist.tie_driven(scan_in) and netlist.drivers(scan_in or "") \
                and netlist.loads(scan_out or "")
            if not stitched and (name, "SI") not in listed_pins and (name, "QN") not in listed_pins:
                flop_faults.append(f"{name} not stitched (SI {unescape(scan_in or 'open')}, "
                                   f"QN {unescape(scan_out or 'open')})")
    check.verdict(not flop_faults, f"{level}: every spare flop with D tied, CLK on its domain's ungated tree, "
                  f"SE on the {arguments.scan_enable} tree and stitched"
                  + (f", not {listed(flop_faults, separator='; ')}" if flop_faults else ""))

    # Tabulate the spares by family and domain
    spare_area = 0.0
    table = {}
    for group, members in groups.items():
        domain = "/".join(sorted(domains.get(group, {"none"})))
        for name in members.values():
            master = components[name]
            entry = table.setdefault(family(master), {"area": 0.0, "domains": {}})
            entry["area"] += area(sizes, master)
            entry["domains"][domain] = entry["domains"].get(domain, 0) + 1
            spare_area += area(sizes, master)
    check.step(f"{level}: spares by type and group domain")
    for name in sorted(table):
        entry = table[name]
        counts = ", ".join(f"{count} on {domain}" for domain, count in sorted(entry["domains"].items()))
        check.step(f"  {name:<8} {counts:<22} {entry['area']:7.2f} um2")
    aim, limit = aim_limit
    spare_pct = 100.0 * spare_area / mix["area"]
    aim_text = f" (aim about {aim:g}%)" if aim < limit else ""
    check.verdict(spare_pct <= limit, f"{level}: spares {spare_area:.1f} um2, {spare_pct:.2f}% of the "
                  f"logic area of {mix['area']:.1f} um2{aim_text}, at most {limit:g}%")

    # Measure the reach of every register to the nearest group
    group_centres = {}
    for group, members in groups.items():
        flops = [members[role] for role in SPARE_FLOPS if role in members]
        if flops:
            points = [centre(name, components, places, sizes) for name in flops]
            group_centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    registers = [name for name, master in components.items()
                 if SEQUENTIAL.match(master) and not SPARE_NAME.match(name)]
    if not group_centres:
        check.verdict(False, f"{level}: no group with a spare flop to measure the reach of {len(registers)} registers")
        return spare_area
    worst = (0.0, None, None)
    for name in registers:
        x, y = centre(name, components, places, sizes)
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in group_centres.items())
        if distance > worst[0]:
            worst = (distance, name, group)
    check.verdict(worst[0] <= arguments.spare_reach,
                  f"{level}: worst reach {worst[0]:.1f} um from {unescape(worst[1] or 'none')} to "
                  f"{worst[2]} over {len(registers)} registers and clock gates, group at the centre of "
                  f"its spare flops, at most {arguments.spare_reach:g} um")
    drift = [(abs(group_centres[group][0] - point[0]) + abs(group_centres[group][1] - point[1]), group)
             for group, (point, _, _) in plan.items() if point and group in group_centres]
    if drift:
        distance, group = max(drift)
        check.step(f"{level}: placed groups stand at most {distance:.1f} um from their planned points ({group})")
    return spare_area


def read_revision(path, bits):
    with open(need_file(path, "revision RTL")) as handle:
        match = re.search(rf"\bREVISION\s*=\s*{bits}'h([0-9a-fA-F_]+)\s*;", handle.read())
    if not match:
        raise CheckError(f"{path}: no {bits}-bit REVISION")
    return int(match.group(1).replace("_", ""), 16)


def row_of(rows, dbu, y):
    heights = sorted({int(row_y) for _, _, row_y, _, _, _, _ in rows})
    position = round(y * dbu)
    return f"row {heights.index(position)}" if position in heights else f"off-row at y {y:.3f}"


def check_revision_ties(check, netlist, places, sizes, rows, dbu, arguments):
    """Judge the revision tie pairs of the top, one per bit."""
    components = netlist.components
    by_name = {unescape(name): name for name in components}
    revision = read_revision(arguments.revision_rtl, arguments.revision_bits)
    check.step(f"ems_top: revision 0x{revision:02X} from {arguments.revision_rtl}, "
               f"{arguments.revision_bits} tie pairs {arguments.revision_tie.format(bit='i', kind='high')} and _low")
    for bit in range(arguments.revision_bits):
        label = f"ems_top: revision bit {bit}"
        ties = {}
        for kind in ("high", "low"):
            wanted = arguments.revision_tie.format(bit=bit, kind=kind)
            ties[kind] = by_name.get(wanted)
        absent = [kind for kind, name in ties.items() if not name]
        if absent:
            check.verdict(False, f"{label}: tie-{' and tie-'.join(absent)} missing")
            continue

        # Find which tie drives a load
        loads = {}
        for kind, name in ties.items():
            master = family(components[name])
            if master not in TIE_OUTPUTS:
                check.verdict(False, f"{label}: {unescape(name)} is {components[name]}, not a tie cell")
                loads[kind] = 0
                continue
            net = netlist.net_of(name, TIE_OUTPUTS[master])
            loads[kind] = len(netlist.loads(net)) if net else 0
        connected = [kind for kind, count in loads.items() if count]
        wanted = "high" if revision >> bit & 1 else "low"

        # Measure the pair's rows and spacing
        (hx, hy, _), (lx, ly, _) = places[ties["high"]], places[ties["low"]]
        high_width = sizes[components[ties["high"]]][0]
        low_width = sizes[components[ties["low"]]][0]
        gap = max(lx - (hx + high_width), hx - (lx + low_width))
        high_centre = centre(ties["high"], components, places, sizes)
        low_centre = centre(ties["low"], components, places, sizes)
        distance = abs(high_centre[0] - low_centre[0]) + abs(high_centre[1] - low_centre[1])
        high_row = row_of(rows, dbu, hy)
        low_row = row_of(rows, dbu, ly)
        check.verdict(hy == ly and gap <= arguments.max_tie_gap,
                      f"{label}: tie-high in {high_row}, tie-low in {low_row}, centres {distance:.3f} um "
                      f"apart with a gap of {max(gap, 0.0):.3f} um, side by side within {arguments.max_tie_gap:g} um")
        if len(connected) == 1:
            count = loads[connected[0]]
            check.verdict(connected[0] == wanted,
                          f"{label}: tie-{connected[0]} connected, driving {count} load{'s' if count > 1 else ''}, "
                          f"tie-{wanted} for 0x{revision:02X}")
        else:
            check.verdict(False, f"{label}: {len(connected)} ties drive a load "
                          f"(tie-high {loads['high']}, tie-low {loads['low']}), exactly one must")


def body(check):
    arguments = parse_arguments()

    # Read cell, SRAM and slice sizes and pins
    sizes, lefs = read_sizes(arguments.platform, arguments.slice_lef)
    directions = read_pin_directions(lefs)
    check.step(f"{len(sizes)} sizes from {len(lefs)} LEF files")

    # Slice
    check.step(f"read {arguments.slice_def}")
    dbu, rows, components, places = read_def(arguments.slice_def)
    mix = share(check, "ems_slice", components, sizes, arguments)
    netlist = Netlist("ems_slice", arguments.slice_def, components, directions)
    listed_pins = frozenset()
    if arguments.slice_change:
        listed_pins = check_change(check, "ems_slice", netlist, arguments.slice_change, arguments.slice_base_def,
                                   directions, arguments)
    spare_area = check_spares(check, "ems_slice", netlist, places, sizes, mix, read_plan(arguments.slice_spares),
                              arguments.slice_clocks, arguments.slice_spare_pct, arguments, listed_pins)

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
                  f"ems_slice: utilization {utilization:.2f}% (cells, taps and SRAMs over the core, "
                  f"spares' {spare_area:.1f} um2 or {100.0 * spare_area / (width * height):.2f}% included), "
                  f"{low:.0f} to {high:.0f}%")
    aspect = height / width
    low, high = arguments.aspect
    check.verdict(low <= aspect <= high, f"ems_slice: aspect {aspect:.3f} (height over width), {low} to {high}")

    # Top
    check.step(f"read {arguments.top_def}")
    dbu, rows, components, places = read_def(arguments.top_def)
    mix = share(check, "ems_top", components, sizes, arguments)
    netlist = Netlist("ems_top", arguments.top_def, components, directions)
    listed_pins = frozenset()
    if arguments.top_change:
        listed_pins = check_change(check, "ems_top", netlist, arguments.top_change, arguments.top_base_def,
                                   directions, arguments)
    check_spares(check, "ems_top", netlist, places, sizes, mix, read_plan(arguments.top_spares),
                 arguments.top_clocks, arguments.top_spare_pct, arguments, listed_pins)
    check_revision_ties(check, netlist, places, sizes, rows, dbu, arguments)


if __name__ == "__main__":
    main("layout-shares", body)
