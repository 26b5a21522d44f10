#!/usr/bin/env python3
"""Clock arrival table of the top with its four slices."""

import argparse
import os
import re
import statistics

from checklib import (SRAM, CheckError, add_flat_arguments, commit_of_checkout, flat_command, flat_environment,
                      list_table, main, need_file, run)
from layout_shares import SLICE_SRAMS, cell_mix, read_def, read_sizes

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
KINDS = ("source", "port", "sram", "register", "portreg", "sliceport")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--budget-corner", default="slow")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="clk", help="clock of the slices and SRAMs")
    parser.add_argument("--port-clocks", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--shift-ports", default="scan_*", help="ports left out of the port registers")
    parser.add_argument("--slice-other-ports", nargs="+", default=["clk", "scan_*", "rst_n"],
                        help="slice ports that are not data ports (patterns)")
    parser.add_argument("--window", type=float, nargs=2, default=[0.0, 18.0],
                        help="ps by which the slice port registers must stand ahead of the top's mean")
    parser.add_argument("--window-corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--sram-master", default=SRAM)
    parser.add_argument("--sram-clock-pins", nargs="+", default=["rclk", "wclk"])
    parser.add_argument("--srams-per-slice", type=int, default=SLICE_SRAMS)
    parser.add_argument("--max-insertion", type=float, default=595.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--max-hold-pct", type=float, default=10.0, help="fails at this share or above")
    parser.add_argument("--hold-name", default=r"hold\d+")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--run", default="", help="name of the run in the run table")
    parser.add_argument("--table", help="also write the table to this file")
    parser.add_argument("--work", default="build/checks/clock_arrivals")
    parser.add_argument("--arrivals", help="judge the arrival files already in this folder, without timing")
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def read_arrivals(path):
    """Arrivals {clock: {kind: {group: [(pin, early, late)]}}} in ps, {clock: {direction: ports}},
    {slice: (data inputs, data outputs)} and {slice: (start, end, hold slack)}."""
    arrivals = {}
    ports = {}
    data_ports = {}
    holds = {}
    with open(need_file(path, "arrival file")) as handle:
        for line in handle:
            match = re.fullmatch(r"(\S+) (\w+) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)\s*", line)
            if match and match.group(2) in KINDS:
                clock, kind, group, pin, early, late = match.groups()
                arrivals.setdefault(clock, {}).setdefault(kind, {}).setdefault(group, []).append(
                    (pin, float(early), float(late)))
                continue
            match = re.fullmatch(r"\S+ dataports (\S+) (\d+) (\d+)\s*", line)
            if match:
                data_ports[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            match = re.fullmatch(r"\S+ hold (\S+) (\S+) (\S+) (-?[\d.]+)\s*", line)
            if match:
                holds[match.group(1)] = (match.group(2), match.group(3), float(match.group(4)))
                continue
            match = re.fullmatch(r"(\S+) ports (input|output) (\d+)\s*", line)
            if not match:
                raise CheckError(f"{path}: unparsed line {line.strip()!r}")
            ports.setdefault(match.group(1), {})[match.group(2)] = int(match.group(3))
    return arrivals, ports, data_ports, holds


class Corner:
    """Arrivals of one corner's session, each referred to its clock pin."""

    def __init__(self, name, arrivals, ports, data_ports, holds, clock):
        self.name = name
        self.arrivals = arrivals
        self.ports = ports
        self.data_ports = data_ports
        self.holds = holds
        self.clock = clock

    def source(self, clock):
        pins = self.arrivals.get(clock, {}).get("source", {}).get("top", [])
        if len(pins) != 1:
            raise CheckError(f"{self.name}: no arrival at the {clock} pin")
        return pins[0]

    def delays(self, clock, kind, group=None, edge="late"):
        """Arrivals from the clock pin: late, or nominal (the mean of early and late, whose derates are even)."""
        _, source_early, source_late = self.source(clock)
        groups = self.arrivals.get(clock, {}).get(kind, {})
        values = []
        for name in ([group] if group else sorted(groups)):
            for _, early, late in groups.get(name, []):
                if edge == "late":
                    values.append(late - source_late)
                else:
                    values.append((early + late) / 2 - (source_early + source_late) / 2)
        return values

    def sinks(self):
        return self.delays(self.clock, "register") + self.delays(self.clock, "sram")


def check_complete(corner, arguments):
    """Fail on a missing slice, clock port, SRAM clock pin or register group."""
    tree = corner.arrivals.get(arguments.clock, {})
    slices = sorted(tree.get("port", {}))
    if len(slices) != arguments.slices:
        raise CheckError(f"{corner.name}: clock ports of {len(slices)} slices, expected {arguments.slices}")
    expected_pins = set(arguments.sram_clock_pins)
    for slice_name in slices:
        pins = {}
        for pin, _, _ in tree.get("sram", {}).get(slice_name, []):
            instance, _, pin_name = pin.rpartition("/")
            pins.setdefault(instance, set()).add(pin_name)
        if len(pins) != arguments.srams_per_slice:
            raise CheckError(f"{corner.name}: {slice_name} has {len(pins)} SRAMs with clock pins, "
                             f"expected {arguments.srams_per_slice}")
        for instance, names in pins.items():
            if names != expected_pins:
                raise CheckError(f"{corner.name}: {instance} clock pins {sorted(names)}, "
                                 f"expected {sorted(expected_pins)}")
        if not tree.get("register", {}).get(slice_name):
            raise CheckError(f"{corner.name}: no registers in {slice_name}")
        if not tree.get("sliceport", {}).get(slice_name) or slice_name not in corner.data_ports:
            raise CheckError(f"{corner.name}: no port registers or data ports of {slice_name}")
        if slice_name not in corner.holds:
            raise CheckError(f"{corner.name}: no hold path into {slice_name}")
    if not tree.get("register", {}).get("top"):
        raise CheckError(f"{corner.name}: no registers of the top")
    for clock in arguments.port_clocks:
        if not corner.delays(clock, "portreg"):
            raise CheckError(f"{corner.name}: no port registers on {clock}")
    return slices


def fmt(value):
    return f"{value:.0f}"


def body(check):
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.budget_corner not in arguments.corners:
        raise CheckError(f"budget corner {arguments.budget_corner} is not among {arguments.corners}")
    if not set(arguments.window_corners) <= set(arguments.corners):
        raise CheckError(f"window corners {arguments.window_corners} are not all among {arguments.corners}")
    commit = commit_of_checkout()

    # Time each corner in a session of its own, with only that corner's libraries
    corners = {}
    for corner_name in arguments.corners:
        if arguments.arrivals:
            check.step(f"{corner_name} corner from {arguments.arrivals}, not timed again")
            result = os.path.join(arguments.arrivals, f"arrivals_{corner_name}.txt")
            with open(need_file(os.path.join(arguments.arrivals, f"arrivals_{corner_name}.log"), "log")) as handle:
                log = handle.read()
        else:
            check.step(f"{arguments.mode} mode at the {corner_name} corner")
            result = os.path.join(arguments.work, f"arrivals_{corner_name}.txt")
            environment = flat_environment(arguments, arguments.mode, corner_name, result)
            environment.update({
                "CLOCK": arguments.clock,
                "PORT_CLOCKS": " ".join(arguments.port_clocks),
                "SHIFT_PORTS": arguments.shift_ports,
                "SLICE_OTHER_PORTS": " ".join(arguments.slice_other_ports),
                "SRAM_MASTER": arguments.sram_master,
                "SRAM_CLOCK_PINS": " ".join(arguments.sram_clock_pins),
            })
            log = run(check, flat_command(arguments, "clock_arrivals.tcl"),
                      os.path.join(arguments.work, f"arrivals_{corner_name}.log"), arguments.timeout,
                      environment=environment)
        annotation = re.search(r"^flat: \d+ drivers without parasitics and \d+ with only part of them, "
                               r"(\d+) of all these with loads", log, re.M)
        if not annotation:
            raise CheckError(f"{corner_name}: no count of drivers without parasitics in the log")
        check.verdict(annotation.group(1) == "0",
                      f"{corner_name}: {annotation.group(1)} loaded drivers without full parasitics")
        corner = Corner(corner_name, *read_arrivals(result), arguments.clock)
        slices = check_complete(corner, arguments)
        corners[corner_name] = corner
        sram_pins = len(corner.delays(arguments.clock, "sram"))
        check.step(f"{corner_name}: {len(slices)} slice clock ports, {sram_pins} SRAM clock pins, "
                   f"{len(corner.sinks())} sinks on {arguments.clock}")

    # Judge the tree at the budget corner
    budget = corners[arguments.budget_corner]
    budget_label = CORNER_NAMES.get(budget.name, budget.name)
    sinks = budget.sinks()
    insertion = max(sinks)
    skew = max(sinks) - min(sinks)

    # Measure the hold buffer share of each level
    sizes, _ = read_sizes(arguments.platform, arguments.slice_lef)
    hold_shares = []
    for level, path in (("ems_slice", arguments.slice_def), ("ems_top", arguments.top_def)):
        check.step(f"read {path}")
        _, _, components, _ = read_def(path)
        mix = cell_mix(level, components, sizes, arguments.hold_name)
        hold_shares.append((level, 100.0 * mix["hold_area"] / mix["area"], mix))

    # Tabulate the targets
    def result(passed):
        return "pass" if passed else "FAIL"

    target_rows = [
        [f"Insertion delay, ``{arguments.clock}`` pin to the latest sink, {budget_label}", fmt(insertion),
         f"at most {fmt(arguments.max_insertion)}", result(insertion <= arguments.max_insertion)],
        [f"Skew over all sinks of both levels, SRAM clock pins included, {budget_label}", fmt(skew),
         f"at most {fmt(arguments.max_skew)}", result(skew <= arguments.max_skew)],
    ]
    for level, share, mix in hold_shares:
        target_rows.append([f"Hold buffers in ``{level}``, share of cell area (%)",
                            f"{share:.1f} ({mix['hold_cells']} cells, {mix['hold_area']:.1f} um2)",
                            f"under {arguments.max_hold_pct:.0f}", result(share < arguments.max_hold_pct)])

    # Tabulate the latency at the port registers
    latency_rows = []
    for clock in arguments.port_clocks:
        for corner_name in arguments.corners:
            corner = corners[corner_name]
            values = corner.delays(clock, "portreg", edge="nominal")
            port_count = sum(corner.ports.get(clock, {}).values())
            latency_rows.append([f"``{clock}``", CORNER_NAMES.get(corner_name, corner_name),
                                 f"{len(values)} ({port_count} ports)", fmt(statistics.mean(values)),
                                 fmt(min(values)), fmt(max(values))])

    # Tabulate the lead of each slice's port registers on the top's own registers
    low, high = arguments.window
    balance_rows = []
    balance_verdicts = []
    for slice_name in sorted(budget.arrivals[arguments.clock]["port"]):
        for corner_name in arguments.corners:
            corner = corners[corner_name]
            label = CORNER_NAMES.get(corner_name, corner_name)
            slice_mean = statistics.mean(corner.delays(arguments.clock, "sliceport", slice_name, edge="nominal"))
            top_values = corner.delays(arguments.clock, "register", "top", edge="nominal")
            top_mean = statistics.mean(top_values)
            lead = top_mean - slice_mean
            inputs, outputs = corner.data_ports[slice_name]
            registers = len(corner.arrivals[arguments.clock]["sliceport"][slice_name])
            result = "reported"
            if corner_name in arguments.window_corners:
                passed = low <= lead <= high
                result = "pass" if passed else "FAIL"
                balance_verdicts.append((passed, f"{slice_name} at {label}: port registers lead the top's mean by "
                                                 f"{lead:.1f} ps ({slice_mean:.1f} against {top_mean:.1f}), "
                                                 f"window {low:g} to {high:g} ps"))
            balance_rows.append([f"``{slice_name}``", label, f"{registers} ({inputs} in, {outputs} out)",
                                 f"{slice_mean:.1f}", f"{top_mean:.1f}", f"{lead:.1f}",
                                 f"{corner.holds[slice_name][2]:.1f}", result])
    top_registers_count = len(budget.delays(arguments.clock, "register", "top"))

    # Tabulate the tree at each corner
    corner_rows = []
    for corner_name in arguments.corners:
        corner = corners[corner_name]
        corner_sinks = corner.sinks()
        corner_rows.append([CORNER_NAMES.get(corner_name, corner_name), str(len(corner_sinks)),
                            fmt(min(corner_sinks)), fmt(max(corner_sinks)),
                            fmt(max(corner_sinks) - min(corner_sinks))])

    # Tabulate slices and SRAM pins at the budget corner
    slice_rows = []
    for slice_name in sorted(budget.arrivals[arguments.clock]["port"]):
        registers = budget.delays(arguments.clock, "register", slice_name)
        srams = budget.delays(arguments.clock, "sram", slice_name)
        slice_rows.append([f"``{slice_name}``", fmt(min(budget.delays(arguments.clock, "port", slice_name))),
                           fmt(min(registers)), fmt(max(registers)), fmt(statistics.mean(registers)),
                           str(len(srams)), fmt(min(srams)), fmt(max(srams))])
    top_registers = budget.delays(arguments.clock, "register", "top")
    slice_rows.append(["top", "", fmt(min(top_registers)), fmt(max(top_registers)),
                       fmt(statistics.mean(top_registers)), "", "", ""])

    sram_rows = []
    _, _, source_late = budget.source(arguments.clock)
    for slice_name in sorted(budget.arrivals[arguments.clock]["sram"]):
        pins = {}
        for pin, _, late in budget.arrivals[arguments.clock]["sram"][slice_name]:
            instance, _, pin_name = pin.rpartition("/")
            pins.setdefault(instance, {})[pin_name] = late - source_late
        for instance in sorted(pins):
            sram_rows.append([f"``{instance}``"] + [fmt(pins[instance][name]) for name in arguments.sram_clock_pins])

    # Write the table
    run_name = arguments.run or "not named"
    corner_list = ", ".join(CORNER_NAMES.get(name, name) for name in arguments.corners)
    header = [
        f".. Generated by scripts/clock_arrivals.py (make check-clock-arrivals), run {run_name}, "
        f"commit {commit}. Do not edit.",
        "",
        "Clock arrival table",
        "===================",
        "",
        f"Generated by ``scripts/clock_arrivals.py`` at commit {commit}, from the final routed netlists and "
        f"extracted parasitics of both levels in run {run_name} (``{arguments.top_netlist}``, "
        f"``{arguments.slice_netlist}``), timed flat in {arguments.mode} mode. Each corner ({corner_list}) "
        "is timed in a session of its own with only that corner's libraries. Times are in ps from the "
        f"clock pin, with the late arrival under 5% OCV unless a table says otherwise. The hold buffer "
        f"shares come from the routed DEFs of both levels.",
        "",
    ]
    table = "\n".join(header) + "\n" + "\n".join([
        list_table(f"Clock tree against its targets", ["Figure", "Measured", "Limit", "Result"], target_rows),
        ".. port-latency-start",
        "",
        list_table("Clock latency at the port registers (ps, nominal)",
                   ["Clock", "Corner", "Port registers", "Mean", "Min", "Max"], latency_rows),
        ".. port-latency-end",
        "",
        "The port registers are the registers that start or end a path from or to a port with a port "
        f"budget on that clock, scan ports left out. Their arrival is nominal, the mean of the early and "
        "late arrival, which carry the 5% derate either way.",
        "",
        ".. slice-balance-start",
        "",
        list_table("Lead of the slice port registers on the top's registers (ps, nominal)",
                   ["Slice", "Corner", "Port registers (data ports)", "Slice mean", "Top mean", "Lead",
                    "Hold into the slice", "Result"], balance_rows),
        ".. slice-balance-end",
        "",
        "A slice's port registers are the registers inside it that start or end a path through one of its "
        "data ports, so its clock, scan and reset ports are left out. The top's mean is taken over its own "
        f"{top_registers_count} registers on ``{arguments.clock}``. The lead is the top's mean less the slice's, "
        f"and must lie within {low:g} to {high:g} ps at "
        f"{' and '.join(CORNER_NAMES.get(name, name) for name in arguments.window_corners)}. The hold column "
        "gives the worst flat hold slack at that corner on paths from the top's registers into the slice's "
        "data inputs, and is not judged here.",
        "",
        list_table(f"Clock ``{arguments.clock}`` at every corner (ps)",
                   ["Corner", "Sinks", "Earliest sink", "Latest sink", "Skew"], corner_rows),
        list_table(f"Clock arrival at the slices, {budget_label} (ps)",
                   ["Slice", "Clock port", "Registers, min", "max", "mean", "SRAM clock pins", "min", "max"],
                   slice_rows),
        list_table(f"Clock arrival at the SRAM clock pins, {budget_label} (ps)",
                   ["SRAM"] + list(arguments.sram_clock_pins), sram_rows),
    ])
    print(table)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(table)
        check.step(f"table written to {arguments.table}")

    # Judge
    for row in target_rows:
        check.verdict(row[3] == "pass", f"{row[0]}: {row[1]}, {row[2]}")
    for passed, text in balance_verdicts:
        check.verdict(passed, text)


if __name__ == "__main__":
    main("clock-arrivals", body)
