#!/usr/bin/env python3
"""Clock arrival table of the top with its four slices."""

import argparse
import os
import re
import statistics

from checklib import CheckError, add_flat_arguments, flat_command, flat_environment, main, run

SLICES = 4
SRAMS_PER_SLICE = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--max-insertion", type=float, default=595.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--table", help="also write the table to this file")
    parser.add_argument("--work", default="build/checks/clock_arrivals")
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def read_arrivals(path):
    """{kind: {group: [(pin, late)]}} with the late rise arrival in ps."""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"(source|port|sram|register) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)\s*", line)
            if not match:
                raise CheckError(f"{path}: unparsed line {line.strip()!r}")
            kind, group, pin, _, late = match.groups()
            arrivals.setdefault(kind, {}).setdefault(group, []).append((pin, float(late)))
    return arrivals


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def body(check):
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)

    # Report the arrival at every sink
    result = os.path.join(arguments.work, "arrivals.txt")
    environment = flat_environment(arguments, arguments.mode, arguments.corner, result)
    environment["CLOCK"] = arguments.clock
    log = run(check, flat_command(arguments, "clock_arrivals.tcl"), os.path.join(arguments.work, "arrivals.log"),
              arguments.timeout, environment=environment)
    arrivals = read_arrivals(result)
    annotation = re.search(r"^flat: \d+ drivers without parasitics and \d+ with only part of them, "
                           r"(\d+) of all these with loads", log, re.M)
    if not annotation:
        raise CheckError("no count of drivers without parasitics in the log")

    # Check that every sink was found
    if len(arrivals.get("source", {}).get("top", [])) != 1:
        raise CheckError("no arrival at the clock pin")
    source = arrivals["source"]["top"][0][1]
    slices = sorted(arrivals.get("port", {}))
    if len(slices) != SLICES:
        raise CheckError(f"clock ports of {len(slices)} slices, expected {SLICES}")
    for slice_name in slices:
        srams = len(arrivals.get("sram", {}).get(slice_name, []))
        registers = len(arrivals.get("register", {}).get(slice_name, []))
        if srams != 2 * SRAMS_PER_SLICE or registers == 0:
            raise CheckError(f"{slice_name}: {srams} SRAM clock pins and {registers} registers")
    if not arrivals.get("register", {}).get("top"):
        raise CheckError("no registers of the top")
    check.step(f"{sum(len(pins) for groups in arrivals.values() for pins in groups.values())} arrivals read")

    # Refer every arrival to the clock pin
    def delays(kind, group):
        return [late - source for _, late in arrivals.get(kind, {}).get(group, [])]

    # Tabulate slices
    slice_rows = []
    for slice_name in slices:
        registers = delays("register", slice_name)
        srams = delays("sram", slice_name)
        slice_rows.append([f"``{slice_name}``", f"{min(delays('port', slice_name)):.0f}",
                           f"{min(registers):.0f}", f"{max(registers):.0f}",
                           f"{statistics.mean(registers):.0f}", f"{min(srams):.0f}", f"{max(srams):.0f}"])
    top_registers = delays("register", "top")
    slice_rows.append(["top", "", f"{min(top_registers):.0f}", f"{max(top_registers):.0f}",
                       f"{statistics.mean(top_registers):.0f}", "", ""])

    # Tabulate SRAM pins
    sram_rows = []
    for slice_name in slices:
        pins = {}
        for pin, late in arrivals["sram"][slice_name]:
            instance, _, pin_name = pin.rpartition("/")
            pins.setdefault(instance, {})[pin_name] = late - source
        for instance in sorted(pins):
            if set(pins[instance]) != {"rclk", "wclk"}:
                raise CheckError(f"{instance}: clock pins {sorted(pins[instance])}")
            sram_rows.append([f"``{instance}``", f"{pins[instance]['rclk']:.0f}",
                              f"{pins[instance]['wclk']:.0f}"])

    # Judge insertion delay and skew over all sinks
    sinks = []
    for kind in ("register", "sram"):
        for group in arrivals.get(kind, {}):
            sinks += delays(kind, group)
    insertion = max(sinks)
    skew = max(sinks) - min(sinks)
    summary_rows = [
        ["Insertion delay, clock pin to the latest sink", f"{insertion:.0f}", f"{arguments.max_insertion:.0f}"],
        ["Skew over all sinks of both levels", f"{skew:.0f}", f"{arguments.max_skew:.0f}"],
    ]

    table = "\n".join([
        list_table("Clock arrival at the slices (ps)",
                   ["Slice", "Clock port", "Registers, min", "max", "mean", "SRAM pins, min", "max"],
                   slice_rows),
        list_table("Clock arrival at the SRAM clock pins (ps)", ["SRAM", "rclk", "wclk"], sram_rows),
        list_table("Clock tree against its targets (ps)", ["Figure", "Measured", "Limit"], summary_rows),
    ])
    print(table)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(table)
        check.step(f"table written to {arguments.table}")

    print(f"Late rise arrivals of {arguments.clock} at the {arguments.corner} corner in {arguments.mode} mode, "
          f"from the clock pin; {len(sinks)} sinks (registers and SRAM clock pins).")
    check.verdict(annotation.group(1) == "0", f"{annotation.group(1)} loaded drivers without full parasitics")
    check.verdict(insertion <= arguments.max_insertion,
                  f"insertion delay {insertion:.0f} ps, at most {arguments.max_insertion:.0f} ps")
    check.verdict(skew <= arguments.max_skew, f"skew {skew:.0f} ps, at most {arguments.max_skew:.0f} ps")


if __name__ == "__main__":
    main("clock-arrivals", body)
