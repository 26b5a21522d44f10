#!/usr/bin/env python3
"""Release views against the declaration and the reference release"""

import argparse
import collections
import functools
import os
import re
import sys
import tomllib

LEVELS = ("ems_slice", "ems_top")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

failures = []
REFERENCE = "release 2.0"


def report(ok, message):
    print(f"release views: {'pass' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)


class Unreadable(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def picoseconds(value_ns):
    return "none" if value_ns is None else f"{value_ns * 1000:g}"


def glob_matches(pattern, name):
    """Matches a port pattern as the timer does: a bus name or pattern also takes each of its bits."""
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return bool(re.fullmatch(regex, name) or re.fullmatch(regex, name.split("[", 1)[0]))


# Pins of a LEF view

Pin = collections.namedtuple("Pin", "direction use layers rects shapes")


def nanometres(values):
    return tuple(round(value * 1000) for value in values)


@functools.cache
def read_lef(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = use = layer = None
        layers, rects, shapes = set(), [], []
        for line in body.splitlines():
            fields = line.replace(";", " ").split()
            if not fields or fields[0] in ("PORT", "END"):
                continue
            if fields[0] == "DIRECTION" and len(fields) == 2:
                direction = fields[1]
            elif fields[0] == "USE" and len(fields) == 2:
                use = fields[1]
            elif fields[0] == "LAYER" and len(fields) == 2:
                layer = fields[1]
                layers.add(layer)
            elif fields[0] == "RECT" and len(fields) == 5 and layer:
                rects.append(tuple(float(value) for value in fields[1:]))
                shapes.append((layer, nanometres(rects[-1])))
            else:
                raise Unreadable(f"cannot read '{line.strip()}' in pin {name} of {path}")
        if not direction or not use or not rects:
            raise Unreadable(f"pin {name} of {path} lacks a direction, use or shape")
        pins[name] = Pin(direction, use, tuple(sorted(layers)), rects, tuple(sorted(shapes)))
    if not pins:
        raise Unreadable(f"no PIN in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def edge_of(pin, width, height, margin=0.001):
    """Returns the edge that a signal pin touches and its place along that edge."""
    edges = set()
    for left, bottom, right, top in pin.rects:
        if left <= margin:
            edges.add(("W", (bottom + top) / 2))
        if right >= width - margin:
            edges.add(("E", (bottom + top) / 2))
        if bottom <= margin:
            edges.add(("S", (left + right) / 2))
        if top >= height - margin:
            edges.add(("N", (left + right) / 2))
    return edges.pop() if len(edges) == 1 else None


def edge_orders(size, pins, path):
    """Lists the signal pins of each edge in order, west to east and south to north."""
    orders = collections.defaultdict(list)
    for name, pin in pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        found = edge_of(pin, *size)
        if found is None:
            raise Unreadable(f"pin {name} of {path} does not sit on exactly one edge")
        orders[found[0]].append((found[1], pin.layers, name))
    return {edge: [name for _, _, name in sorted(places)] for edge, places in orders.items()}


def shift_of(new, old):
    """Returns the move in um of the middle of a pin's shapes, east and north."""
    def middle(rects):
        return (sum(rect[0] + rect[2] for rect in rects) / (2 * len(rects)),
                sum(rect[1] + rect[3] for rect in rects) / (2 * len(rects)))
    (new_x, new_y), (old_x, old_y) = middle(new.rects), middle(old.rects)
    return new_x - old_x, new_y - old_y


def compare_pins(level, views, reference):
    """Holds the outline and pins to the reference: names, direction, use, layers, edges, order and shapes."""
    new_path, old_path = f"{views}/{level}/{level}.lef", f"{reference}/{level}/{level}.lef"
    try:
        new_size, new_pins = read_lef(new_path)
        old_size, old_pins = read_lef(old_path)
        new_orders = edge_orders(new_size, new_pins, new_path)
        old_orders = edge_orders(old_size, old_pins, old_path)
    except Unreadable as problem:
        report(False, f"{level} pins: {problem}")
        return ports_of_pins({})

    # Outline
    report(nanometres(new_size) == nanometres(old_size),
           f"{level} outline {new_size[0]:g} x {new_size[1]:g} um, {REFERENCE} {old_size[0]:g} x {old_size[1]:g} um")

    # Names
    missing, extra = sorted(set(old_pins) - set(new_pins)), sorted(set(new_pins) - set(old_pins))
    report(not missing and not extra, f"{level} pin names: {len(new_pins)} here, {len(old_pins)} in {REFERENCE}"
           + (f", missing {' '.join(missing[:5])}" if missing else "") + (f", new {' '.join(extra[:5])}" if extra else ""))

    # Direction, use and layers of each pin
    for name in sorted(set(new_pins) & set(old_pins)):
        new, old = new_pins[name], old_pins[name]
        for item in ("direction", "use", "layers"):
            if getattr(new, item) != getattr(old, item):
                report(False, f"{level} pin {name}: {item} {getattr(new, item)}, {REFERENCE} {getattr(old, item)}")
    differing = [name for name in set(new_pins) & set(old_pins)
                 if new_pins[name][:3] != old_pins[name][:3]]
    if not differing:
        report(True, f"{level} pin directions, uses and layers equal {REFERENCE}'s")

    # Edges and order along each edge
    for edge in sorted(set(new_orders) | set(old_orders)):
        new, old = new_orders.get(edge, []), old_orders.get(edge, [])
        if new == old:
            report(True, f"{level} pins on the {edge} edge: {len(new)} in {REFERENCE}'s order")
            continue
        place = next((index for index, (a, b) in enumerate(zip(new, old)) if a != b), min(len(new), len(old)))
        here = new[place] if place < len(new) else "none"
        before = old[place] if place < len(old) else "none"
        report(False, f"{level} pins on the {edge} edge: {len(new)} here, {len(old)} in {REFERENCE}, "
                      f"first difference at place {place + 1}: {here} here, {before} in {REFERENCE}")

    # Shapes of every pin, supplies included, to the nanometre
    common = sorted(set(new_pins) & set(old_pins))
    moved = [name for name in common if new_pins[name].shapes != old_pins[name].shapes]
    supplies = sum(new_pins[name].use in ("POWER", "GROUND") for name in common)
    if moved:
        new, old = new_pins[moved[0]], old_pins[moved[0]]
        if len(new.rects) != len(old.rects):
            how = f"{len(new.rects)} shapes here, {len(old.rects)} in {REFERENCE}"
        elif sorted(new.rects) == sorted(old.rects):
            how = "the same rectangles on other layers"
        else:
            how = "moved by {:+.3f} {:+.3f} um".format(*shift_of(new, old))
        report(False, f"{level} pin places: {len(moved)} of {len(common)} pins differ from {REFERENCE}'s, "
                      f"first {moved[0]}, {how}")
    else:
        report(True, f"{level} pin places: {len(common) - supplies} signal and {supplies} supply pins "
                     f"on {REFERENCE}'s shapes")
    return ports_of_pins(new_pins)


def ports_of_pins(pins):
    signals = {name: pin for name, pin in pins.items() if pin.use not in ("POWER", "GROUND")}
    inputs = {name for name, pin in signals.items() if pin.direction == "INPUT"}
    outputs = {name for name, pin in signals.items() if pin.direction == "OUTPUT"}
    return inputs, outputs


# Constraint files

def tcl_words(text):
    """Splits a command into words, keeping braced and bracketed parts whole."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start, depth = index, 0
        while index < len(text) and (depth > 0 or not text[index].isspace()):
            if text[index] in "[{":
                depth += 1
            elif text[index] in "]}":
                depth -= 1
            index += 1
        if depth != 0:
            raise Unreadable(f"unbalanced brackets in '{text}'")
        words.append(text[start:index])
    return words


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


Delay = collections.namedtuple("Delay", "value clock referenced")


class Constraints:
    """The clocks, port delays, bounds and remaining lines of one hand-off constraint file."""

    def __init__(self, path, inputs, outputs):
        self.path = path
        self.inputs, self.outputs = inputs, outputs
        self.clocks = {}
        self.uncertainty = {}
        self.delays = collections.defaultdict(dict)
        self.bounds = []
        self.asynchronous = set()
        self.held = set()
        self.variables = {}
        self.other = collections.Counter()
        text = read(path).replace("\\\n", " ")
        for line in text.splitlines():
            line = " ".join(line.split())
            if not line or line.startswith("#"):
                continue
            try:
                self.take(line)
            except (Unreadable, KeyError, ValueError, IndexError) as problem:
                raise Unreadable(f"cannot read '{line}' in {path}: {problem}")

    def clock_ports(self):
        return {port for _, sources in self.clocks.values() for port in sources}

    def ports(self, word):
        if word.startswith("$"):
            return self.variables[word[1:]]
        if not (word.startswith("[") and word.endswith("]")):
            raise Unreadable(f"'{word}' is no port list")
        command = tcl_words(word[1:-1])
        name, arguments = command[0], command[1:]
        if name == "get_ports":
            found = set()
            for pattern in (part for argument in arguments for part in unbrace(argument).split()):
                matched = {port for port in self.inputs | self.outputs if glob_matches(pattern, port)}
                if not matched:
                    raise Unreadable(f"{pattern} matches no port of the view's LEF")
                found |= matched
            return found
        if name == "all_inputs" and arguments in ([], ["-no_clocks"]):
            return self.inputs - (self.clock_ports() if arguments else set())
        if name == "all_outputs" and not arguments:
            return set(self.outputs)
        if name == "delete_from_list" and len(arguments) == 2:
            return self.ports(arguments[0]) - self.ports(arguments[1])
        raise Unreadable(f"unknown port list {word}")

    def clock_names(self, word):
        command = tcl_words(word[1:-1]) if word.startswith("[") and word.endswith("]") else []
        if command == ["all_clocks"]:
            return set(self.clocks)
        if command and command[0] == "get_clocks" and len(command) == 2:
            names = set(unbrace(command[1]).split())
            if not names <= set(self.clocks):
                raise Unreadable(f"unknown clock in {word}")
            return names
        raise Unreadable(f"unknown clock list {word}")

    def take(self, line):
        words = tcl_words(line)
        command, arguments = words[0], words[1:]
        if command == "create_clock":
            options = dict(zip(arguments[0:-1:2], arguments[1:-1:2]))
            if set(options) != {"-name", "-period"} or len(arguments) != 5:
                raise Unreadable("expected -name, -period and a port")
            self.clocks[options["-name"]] = (float(options["-period"]), frozenset(self.ports(arguments[-1])))
        elif command == "set_clock_uncertainty":
            if len(arguments) != 3 or arguments[0] not in ("-setup", "-hold"):
                raise Unreadable("expected -setup or -hold, a value and clocks")
            for clock in self.clock_names(arguments[2]):
                self.uncertainty[(clock, arguments[0][1:])] = float(arguments[1])
        elif command in ("set_input_delay", "set_output_delay"):
            self.take_delay(command.split("_")[1], arguments)
        elif command == "set" and len(arguments) == 2:
            self.variables[arguments[0]] = self.ports(arguments[1])
        elif command == "set_max_delay":
            value, rest = float(arguments[0]), arguments[1:]
            if rest[:1] != ["-ignore_clock_latency"]:
                raise Unreadable("a bound without -ignore_clock_latency")
            options = dict(zip(rest[1::2], rest[2::2]))
            if not set(options) <= {"-from", "-to"} or "-from" not in options or len(rest) % 2 != 1:
                raise Unreadable("expected -from and -to")
            if options["-from"].startswith("[get_ports"):
                ports = self.ports(options["-from"])
                self.asynchronous |= ports
                self.bounds.append((value, "from " + " ".join(sorted(ports))))
            else:
                ends = " to ".join(" ".join(sorted(self.clock_names(options[key]))) for key in ("-from", "-to")
                                   if key in options)
                self.bounds.append((value, "from " + ends))
        else:
            if command == "set_case_analysis":
                self.held |= self.ports(arguments[-1])
            self.other[line] += 1

    def take_delay(self, direction, arguments):
        clock, referenced, limits, value, target = None, False, [], None, None
        index = 0
        while index < len(arguments):
            word = arguments[index]
            if word == "-clock":
                clock = arguments[index + 1]
                index += 2
            elif word == "-reference_pin":
                referenced = arguments[index + 1].startswith("[get_pins")
                index += 2
            elif word in ("-min", "-max"):
                limits.append(word[1:])
                index += 1
            elif value is None and re.fullmatch(r"-?[\d.]+", word):
                value = float(word)
                index += 1
            elif target is None and index == len(arguments) - 1:
                target = word
                index += 1
            else:
                raise Unreadable(f"unexpected '{word}'")
        if clock not in self.clocks or value is None or target is None:
            raise Unreadable("a delay needs a defined clock, a value and ports")
        for port in self.ports(target):
            for limit in limits or ["min", "max"]:
                self.delays[port][(direction, limit)] = Delay(value, clock, referenced)


# The grade's declaration

class Declaration:
    """Port budgets, clocks and bounds of one level, bound as sign-off binds them, and the latency."""

    def __init__(self, level, signoff, declaration):
        self.level = level
        self.clock_entries, self.port_entries, self.max_delay_ns = [], [], None
        self.root = os.path.dirname(os.path.abspath(signoff))
        self.take_config(f"{signoff}/{level}.toml")
        self.groups = declaration.get("budget_group", {}).get(level, {})
        latency = declaration.get("latency", {})
        self.tolerance = float(latency["tolerance_ps"])
        self.latency = latency.get(level, {})

    def take_config(self, path):
        config = tomllib.loads(read(path))
        includes = config.get("include", [])
        # Includes name their file from the project's top folder
        for include in [includes] if isinstance(includes, str) else includes:
            self.take_config(os.path.join(self.root, include))
        timing = config.get("timing", {})
        if "max_delay_ns" in timing:
            self.max_delay_ns = timing["max_delay_ns"]
        self.clock_entries += timing.get("clock", [])
        self.port_entries += timing.get("port", [])

    @staticmethod
    def applies(entry, mode):
        return mode in entry.get("modes", MODES)

    def clock(self, name, sources, mode, key):
        for entry in self.clock_entries:
            if key in entry and self.applies(entry, mode) and (
                    glob_matches(entry["name"], name) or any(glob_matches(entry["name"], port) for port in sources)):
                return entry[key]
        return None

    def budget(self, port, direction, mode):
        """Returns the port group and its -min and -max in ps, or None where nothing binds."""
        key = f"{direction}_ns"
        named = next((group for pattern, group in self.groups.get(mode, {}).items() if glob_matches(pattern, port)), None)
        for entry in self.port_entries:
            if key not in entry or not self.applies(entry, mode):
                continue
            if named:
                binds = entry["name"] == named
            else:
                binds = glob_matches(entry["name"], port)
            if binds:
                return entry["name"], tuple(round(value * 1000, 3) for value in entry[key])
        return None


def check_constraints(level, corner, mode, views, reference, declaration, ports):
    name = f"{level}/{level}_{corner}.{mode}.sdc"
    try:
        new = Constraints(f"{views}/{name}", *ports)
        old_ports = ports_of_pins(read_lef(f"{reference}/{level}/{level}.lef")[1])
        old = Constraints(f"{reference}/{name}", *old_ports)
    except Unreadable as problem:
        report(False, f"{name}: {problem}")
        return
    problems = []

    # Clocks: names and ports as in the reference, period and uncertainty as declared
    if {clock: sources for clock, (_, sources) in new.clocks.items()} != \
            {clock: sources for clock, (_, sources) in old.clocks.items()}:
        problems.append(f"clocks {sorted(new.clocks)}, {REFERENCE} {sorted(old.clocks)}")
    for clock, (period, sources) in sorted(new.clocks.items()):
        declared = declaration.clock(clock, sources, mode, "period_ns")
        if declared is None or abs(period - declared * 1000) > 0.001:
            problems.append(f"{clock} period {period:g} ps, declared {picoseconds(declared)} ps")
        uncertainty = declaration.clock(clock, sources, mode, "uncertainty_ns")
        for position, check in enumerate(("hold", "setup")):
            value = new.uncertainty.get((clock, check))
            if uncertainty is None or value is None or abs(value - uncertainty[position] * 1000) > 0.001:
                problems.append(f"{clock} {check} uncertainty {value} ps, declared "
                                f"{picoseconds(uncertainty and uncertainty[position])} ps")

    # Bounds on crossings and asynchronous inputs
    for value, between in new.bounds:
        if declaration.max_delay_ns is None or abs(value - declaration.max_delay_ns * 1000) > 0.001:
            problems.append(f"bound {between} {value:g} ps, declared {picoseconds(declaration.max_delay_ns)} ps")
    if sorted(between for _, between in new.bounds) != sorted(between for _, between in old.bounds):
        problems.append(f"the bounds do not cover what {REFERENCE}'s cover")

    # Port delays: every signal port is a clock, held by case analysis, asynchronous or budgeted
    for pattern, group in declaration.groups.get(mode, {}).items():
        if not any(glob_matches(pattern, port) for port in new.inputs | new.outputs):
            problems.append(f"the declaration gives {pattern} the budget of {group}, but no port matches it")
    groups = collections.Counter()
    clock_ports = new.clock_ports()
    for port in sorted(new.inputs | new.outputs):
        delays = new.delays.get(port, {})
        direction = "input" if port in new.inputs else "output"
        if port in clock_ports or port in new.held:
            if delays:
                problems.append(f"{port} is a clock or held, yet has a delay")
            continue
        if port in new.asynchronous:
            if set(delays) != {("input", "min"), ("input", "max")} or any(delay.value for delay in delays.values()):
                problems.append(f"asynchronous {port} needs a delay of 0 on its clock alone")
            continue
        binding = declaration.budget(port, direction, mode)
        if binding is None:
            problems.append(f"{port} has no declared {direction} budget in {mode} mode")
            continue
        group, (least, most) = binding
        wanted = {(direction, "min"): least, (direction, "max"): most}
        if set(delays) != set(wanted):
            problems.append(f"{port} sets {sorted(' '.join(key) for key in delays)}, declared {direction} min and max")
            continue
        old_clocks = {delay.clock for delay in old.delays.get(port, {}).values()}
        for key, value in wanted.items():
            delay = delays[key]
            if abs(delay.value - value) > 0.001:
                problems.append(f"{port} {' '.join(key)} {delay.value:g} ps, declared {value:g} ps ({group})")
            if not delay.referenced:
                problems.append(f"{port} {' '.join(key)} does not count from a register clock pin")
            if {delay.clock} != old_clocks:
                problems.append(f"{port} counts on {delay.clock}, in {REFERENCE} on {' '.join(sorted(old_clocks))}")
        found = [delays[(direction, limit)].value for limit in ("min", "max")]
        groups[f"{group} {direction} {found[0]:g}/{found[1]:g}"] += 1

    # Every other line as in the reference
    for line in sorted((new.other - old.other) + (old.other - new.other)):
        side = "here" if new.other[line] > old.other[line] else f"in {REFERENCE}"
        problems.append(f"'{line}' only {side}")

    clocks = ", ".join(f"{clock} {period:g}" for clock, (period, _) in sorted(new.clocks.items()))
    summary = "; ".join(f"{count} {group}" for group, count in sorted(groups.items()))
    bounds = ""
    if new.bounds:
        values = " and ".join(sorted({f"{value:g}" for value, _ in new.bounds}))
        bounds = f"; {len(new.bounds)} bounds of {values} ps"
    report(not problems, f"{name}: clocks {clocks} ps; port delays in ps: {summary}{bounds}"
           + (f"; {len(problems)} differ, first {'; '.join(problems[:3])}" if problems else ""))


def check_latency(level, corner, views, declaration):
    name = f"{level}/{level}_{corner}_latency.txt"
    try:
        text = read(f"{views}/{name}")
    except Unreadable as problem:
        report(False, f"{name}: {problem}")
        return
    values = {}
    for line in text.splitlines():
        fields = line.split()
        if not fields or line.startswith("#") or fields == ["clock", "latency_ps"]:
            continue
        if len(fields) != 2 or not re.fullmatch(r"-?[\d.]+", fields[1]):
            report(False, f"{name}: cannot read '{line}'")
            return
        values[fields[0]] = float(fields[1])
    declared = {clock: corners.get(corner) for clock, corners in declaration.latency.items()}
    if not values or set(values) != set(declared):
        report(False, f"{name}: clocks {' '.join(sorted(values))}, declared {' '.join(sorted(declared))}")
        return
    for clock in sorted(values):
        if declared[clock] is None:
            report(False, f"{name}: no {corner} latency declared for {clock}")
            continue
        shift = values[clock] - declared[clock]
        report(abs(shift) <= declaration.tolerance,
               f"{name}: {clock} {values[clock]:.1f} ps, declared {declared[clock]:.1f} ps, off by {shift:+.1f} ps "
               f"(at most {declaration.tolerance:g})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="this release's hand-off folder")
    parser.add_argument("--reference", default="flow/interface",
                        help="the declared interface, or another release's hand-off folder")
    parser.add_argument("--declaration", required=True, help="the release's declaration of latency and port groups")
    parser.add_argument("--signoff", default="signoff", help="folder of the sign-off configurations and limits")
    parser.add_argument("--reference-release", default="3.0", help="the release that the reference views are")
    args = parser.parse_args()
    global REFERENCE
    REFERENCE = f"release {args.reference_release}"
    print(f"release views: {args.views} against {args.declaration}, {args.signoff}/ and {REFERENCE} in {args.reference}")

    # Stop at once without the reference views
    if not os.path.isdir(args.reference):
        print(f"release views: FAIL no views of {REFERENCE} in {args.reference}")
        sys.exit(1)

    try:
        declaration_text = tomllib.loads(read(args.declaration))
        declarations = {level: Declaration(level, args.signoff, declaration_text) for level in LEVELS}
    except (Unreadable, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as problem:
        report(False, f"declaration: {problem}")
        print("release views: FAIL the declaration cannot be read")
        sys.exit(1)

    for level in LEVELS:
        ports = compare_pins(level, args.views, args.reference)
        for mode in MODES:
            for corner in CORNERS:
                check_constraints(level, corner, mode, args.views, args.reference, declarations[level], ports)
        for corner in CORNERS:
            check_latency(level, corner, args.views, declarations[level])

    if failures:
        print(f"release views: FAIL {len(failures)} items differ from the declaration or from {REFERENCE}")
        sys.exit(1)
    print(f"release views: every item is as declared, and the outlines and pins are {REFERENCE}'s")


if __name__ == "__main__":
    main()
