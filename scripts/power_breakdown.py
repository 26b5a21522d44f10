#!/usr/bin/env python3
"""Power breakdown of a signed-off level."""

import argparse
import collections
import json
import math
import os
import re
import sys

from checklib import SRAM, CheckError, list_table, need_file

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]
FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
LATCH = re.compile(r"^(DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
ICG = re.compile(r"^ICG")
UNNAMED = re.compile(r"^_\d+_$")
# Output pins of the kit's cells, while macro pins take their direction from the macro libraries
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Rows by cell or instance name, first match first
COMMON = [("fillers, taps and decaps", "cell", r"^(FILLER|TAPCELL|DECAP)"),
          ("clock tree", "name", r"^(clkbuf|clkload|cts|clk_)"),
          ("SRAM wrapper clock gates", "name", r"^u_line_buffer\.u_bank_\w+\.u_(read|write|hold)_gate\w*\.u_icg$"),
          ("clock gates", "cell", r"^ICG"), ("hold buffers", "name", r"^hold\d+$"),
          ("repair buffers", "name", r"^(rebuffer|load_slew|split|wire)\d+$"),
          ("gates remapped by timing repair", "name", r"^remap\d+$"),
          ("port buffers", "name", r"^port_buffer_"), ("scan enable tree", "name", r"^scan_enable_"),
          ("spare groups", "name", r"^spare_g\d+_")]
UNITS = {
    "ems_slice": [("angle: longitude chain", r"^u_angle\.g_lon\["), ("angle: latitude chain", r"^u_angle\.g_lat\["),
                  ("angle: octant fold and seed", r"^u_angle\."), ("footprint", r"^u_footprint\."),
                  ("weights", r"^u_weights\."), ("address", r"^u_address\."),
                  ("line buffer: SRAMs", r"^u_line_buffer\.u_bank_\w+\.u_memory$"),
                  ("line buffer: SRAM wrappers", r"^u_line_buffer\.u_bank_\w+\."),
                  ("line buffer: data registers", r"^u_line_buffer\.data_word\["),
                  ("line buffer: fill path", r"^u_line_buffer\.(write_|hold_|g_ring\[)"),
                  ("line buffer: read and check registers", r"^u_line_buffer\.(read|check|data|out)_\w+(\[\d+\])?\$"),
                  ("line buffer: logic", r"^u_line_buffer\."), ("filter", r"^u_filter\."),
                  ("port registers", r"^(port_|reset_n\$|ray_ready\$)")],
    "ems_top": [("ray stations", r"^g_ray\["), ("fill stations", r"^u_fill\."),
                ("eye stations", r"^g_eye_station\["), ("eye merge", r"^u_eye\d\."),
                ("register file", r"^(u_registers\.|eco\d+_id_)"), ("counters", r"^(u_counters\.|eco\d+_misses)"),
                ("configuration core", r"^u_config\."), ("reset synchronizers", r"^u_(core|config)_reset_sync\."),
                ("slices, as booked", r"^u_slice\d+$")],
}

# Word and window registers of every bank, loaded on every ray: stage, word field and bits, the bits that mark a use
BANKS = [("address", "u_address.out_", "read_word", 7, ["read_enable"]),
         ("line buffer read", "u_line_buffer.read_", "word", 7, ["enable", "forward"]),
         ("line buffer check", "u_line_buffer.check_", "word", 7, ["used"]),
         ("line buffer data", "u_line_buffer.data_", "word", 64, ["used"])]


def progress(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def read_report(path):
    with open(need_file(path, "report")) as handle:
        report = json.load(handle)
    figures = report.get("figures") or {}
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing or report.get("top") not in UNITS:
        raise CheckError(f"{path}: no {', '.join(missing) or 'known top'}")
    progress(f"{path}: {report['top']}, {figures['power_mw']:.3f} mW over {figures['workload_ns']} ns")
    return report["top"], report.get("name", report["top"]), figures


def read_instances(path):
    instances = {}
    with open(need_file(path, "instance power")) as handle:
        if handle.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: not an instance power table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = [float(value) for value in fields[2:]]
                if len(watts) != 4 or fields[0] in instances:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
            instances[fields[0]] = (fields[1], 1e3 * watts[3])
    progress(f"{path}: {len(instances)} instances")
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open(need_file(path, "activity")) as handle:
        for number, line in enumerate(handle, 1):
            # The file ends with the loop that applies the values, so a file without it is cut short.
            if line.startswith("foreach {objects setter}"):
                break
            try:
                match = pattern.fullmatch(line.rstrip("\n"))
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
        else:
            raise CheckError(f"{path}: ends before the loop that applies the activity")
    progress(f"{path}: {len(activity)} pins and nets")
    return activity


def read_macros(folder):
    """Output pins, clock pins and the SRAM's energy per read (pJ) from the macro libraries."""
    outputs, clocks, read_energy = set(), set(), 0.0
    group = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)|direction\s*:\s*output|clock\s*:\s*true'
                       r'|(?:rise|fall)_power\s*\(\w*\)\s*\{\s*index_1\s*\([^)]*\)\s*;\s*values\s*\(\s*"([\d.]+)')
    paths = sorted(os.path.join(folder, name) for name in os.listdir(folder) if re.match(r"macro\d+\.lib$", name))
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        scale = 1e-3 if re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", text, re.I) else 1.0
        cell = pin = None
        for match in group.finditer(text):
            if match.group(1) == "cell":
                cell = match.group(2)
            elif match.group(1):
                pin = re.sub(r"\[.*", "", match.group(2))
            elif match.group(3):
                read_energy += float(match.group(3)) * scale if (cell, pin) == (SRAM, "rclk") else 0.0
            elif match.group(0).startswith("direction"):
                outputs.add((cell, pin))
            else:
                clocks.add((cell, pin))
    progress(f"{len(paths)} macro libraries with {len(clocks)} clock pins")
    return outputs, clocks, read_energy


def read_netlist(path, outputs):
    """Nets on every pin of every instance, the driver and the loads of every net."""
    with open(need_file(path, "netlist")) as handle:
        text = handle.read()
    pins, driver, loads = {}, {}, collections.defaultdict(list)
    statement = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
    for match in map(statement.fullmatch, text.split(";")):
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins[name] = {pin: [net.strip().lstrip("\\").strip() for net in nets.strip("{} \n").split(",") if net.strip()]
                      for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        for pin, net in [(pin, net) for pin, nets in pins[name].items() for net in nets]:
            if pin in KIT_OUTPUTS or (cell, pin) in outputs:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    progress(f"{path}: {len(pins)} instances, {len(driver)} driven nets")
    return pins, driver, loads


def clock_tree(instances, pins, driver, clocks):
    """Buffers and inverters between a clock port or gate and a clock pin, whatever their names."""
    tree, seen = set(), set()
    work = [net for name, table in pins.items() for pin, nets in table.items()
            if pin == "CLK" or (instances[name][0], pin) in clocks for net in nets]
    while work:
        net = work.pop()
        name = driver.get(net)
        if net in seen or not name or not (BUFFER.match(instances[name][0]) or ICG.match(instances[name][0])):
            continue
        seen.add(net)
        tree.update([name] if BUFFER.match(instances[name][0]) else [])
        work.extend(pins[name].get("A", []) + pins[name].get("CLK", []))
    progress(f"clock tree: {len(tree)} buffers and inverters on {len(seen)} nets")
    return tree


def classify(level, instances, pins, driver, loads, tree):
    rules = COMMON + [(row, "name", pattern) for row, pattern in UNITS[level]]
    rows = {name: "clock tree" if name in tree else None if UNNAMED.match(name) else
            next((row for row, key, pattern in rules if re.search(pattern, name if key == "name" else cell)), "")
            for name, (cell, _) in instances.items()}
    unmatched = sorted(name for name, row in rows.items() if row == "")
    if unmatched:
        raise CheckError(f"{len(unmatched)} instances match no row: {', '.join(unmatched[:20])}")

    # Give unnamed cells the unit that drives them through any buffers, else the unit of most of their loads
    units = {row for row, _ in UNITS[level]} - {"slices, as booked"}

    def source(net):
        name = driver[net]
        while rows[name] not in units and BUFFER.match(instances[name][0]) and pins[name].get("A", [""])[0] in driver:
            name = driver[pins[name]["A"][0]]
        return rows[name]

    changed = True
    while changed:
        changed = False
        for name in [name for name, row in rows.items() if row is None]:
            near = [source(net) for pin, nets in pins[name].items() if pin not in KIT_OUTPUTS for net in nets
                    if net in driver]
            if not units.intersection(near):
                near = [rows[load] for pin, nets in pins[name].items() if pin in KIT_OUTPUTS for net in nets
                        for load, _ in loads[net]]
            near = [row for row in near if row in units]
            if near:
                rows[name] = collections.Counter(near).most_common(1)[0][0]
                changed = True
    return {name: row or "other" for name, row in rows.items()}


def output_activity(activity, name):
    """Transitions per second and duty of a register's true output."""
    if f"{name}.Q" not in activity and f"{name}.QN" not in activity:
        raise CheckError(f"no activity at the output of {name}")
    density, duty = activity.get(f"{name}.Q") or activity[f"{name}.QN"]
    return density, duty if f"{name}.Q" in activity else 1.0 - duty


def find(names, pattern):
    found = [name for name in names if re.match(pattern, name)]
    if not found:
        raise CheckError(f"no instance matches {pattern}")
    return found


def index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def unused_row(label, names, booked, activity, period, use, source):
    clocks = [activity.get(f"{name}.CLK", (None,))[0] for name in names]
    if None in clocks:
        raise CheckError(f"no clock activity at {names[clocks.index(None)]}")
    edges = sum(clocks) / len(clocks) * period * 1e-9 / 2
    power = sum(booked[name] for name in names)
    unused = max(0.0, 1.0 - use / edges) if edges else 0.0
    return [label, len(names), f"{edges:.3f}", f"{use:.3f}", source, f"{100 * unused:.1f}", f"{power:.3f}",
            f"{power * unused:.3f}"]


def gate_fanout(gate, instances, booked, pins, loads, tree, clocks):
    """Registers, macro clock pins, register power and buffer power behind a clock gate."""
    registers, macro_pins, register_power, buffer_power = 0, 0, 0.0, 0.0
    work = list(pins[gate].get("GCLK", []))
    while work:
        for load, pin in loads[work.pop()]:
            cell = instances[load][0]
            if load in tree or ICG.match(cell):
                buffer_power += booked[load] if load in tree else 0.0
                work.extend(pins[load].get("Y", []) + pins[load].get("GCLK", []))
            elif FLOP.match(cell) or LATCH.match(cell):
                registers += 1
                register_power += booked[load]
            elif (cell, pin) in clocks:
                macro_pins += 1
    return [registers, macro_pins, f"{register_power:.3f}", f"{buffer_power:.3f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="a sign-off folder, or its report.json, power/instances.tsv, "
                                                  "activity/activity.tcl and layout/final.v")
    parser.add_argument("--pixels", type=int, help="pixels that the workload makes")
    parser.add_argument("--sram-extra-mw", type=float, default=2.0, help="booked per SRAM beside its Liberty power")
    parser.add_argument("--output", help="file for the tables; standard output by default")
    parser.add_argument("--run", help="the run and commit that the reports come from, for the header")
    parser.add_argument("--period-ns", type=float, help="the workload's clock period, where the report has none "
                        "(a run of the power check alone)")
    arguments = parser.parse_args()
    if len(arguments.paths) not in (1, 4):
        raise CheckError("give a sign-off folder or its four files")
    paths = arguments.paths if len(arguments.paths) == 4 else [
        os.path.join(arguments.paths[0], name) for name in ("report.json", "power/instances.tsv",
                                                            "activity/activity.tcl", "layout/final.v")]
    level, title, figures = read_report(paths[0])
    instances = read_instances(paths[1])
    activity = read_activity(paths[2])
    outputs, clocks, read_energy = read_macros(os.path.dirname(paths[1]) or ".")
    pins, driver, loads = read_netlist(paths[3], outputs)
    logic = [name for name, (cell, _) in instances.items() if not PHYSICAL.match(cell)]
    absent = [name for name in logic if name not in pins] + [name for name in pins if name not in instances]
    if absent:
        raise CheckError(f"{len(absent)} instances are not in both the power table and the netlist, e.g. {absent[0]}")
    period, power = figures.get("period_ns", arguments.period_ns), figures["power_mw"]
    if period is None:
        raise CheckError(f"{paths[0]} has no period_ns, and no --period-ns was given")

    # Book the SRAM surcharge, and the rest of the level's power at its blocks
    booked = {name: mw for name, (_, mw) in instances.items()}
    srams = sorted(name for name in logic if instances[name][0] == SRAM)
    blocks = [name for name in logic if "_ASAP7_75t_" not in instances[name][0] and name not in srams]
    booked.update({name: booked[name] + arguments.sram_extra_mw for name in srams})
    rest = power - sum(booked.values())
    if not blocks and abs(rest) > 1e-3 * power:
        raise CheckError(f"the instances give {power - rest:.3f} mW and the report {power:.3f} mW")
    booked.update({name: booked[name] + rest / len(blocks) for name in blocks})
    progress(f"{len(srams)} SRAMs at +{arguments.sram_extra_mw} mW" +
             (f", {len(blocks)} blocks at {rest / len(blocks):.3f} mW each" if blocks else ""))
    tree = clock_tree(instances, pins, driver, clocks)
    rows = classify(level, instances, pins, driver, loads, tree)
    out = [f"Power of {title}\n{'=' * len(f'Power of {title}')}\n"]
    if arguments.run:
        out.append(f"Generated by ``scripts/power_breakdown.py`` from the sign-off reports of {arguments.run}.\n")

    # Figures
    cycles = figures["workload_ns"] / period
    table = [[key.replace("_mw", " (mW)").replace("_", " "), f"{figures[key]:.3f}"] for key in FIGURES[:8]]
    table += [["SRAM surcharge (mW)", f"{len(srams) * arguments.sram_extra_mw:.3f}"],
              ["workload (ns)", f"{figures['workload_ns']:.1f}"], ["workload cycles", f"{cycles:.0f}"],
              ["workload energy (nJ)", f"{figures['workload_energy_nj']:.3f}"]]
    if arguments.pixels:
        table += [["pixels", arguments.pixels], ["pixels per cycle", f"{arguments.pixels / cycles:.3f}"],
                  ["energy per pixel (pJ)", f"{1e3 * figures['workload_energy_nj'] / arguments.pixels:.2f}"]]
    out.append(list_table("Figures", ["Figure", "Value"], table))

    # Units
    latches = any(LATCH.match(cell) for cell, _ in instances.values())
    totals = {"other": [0, 0, 0, 0.0]}
    for name, row in rows.items():
        counts = [1, bool(FLOP.match(instances[name][0])), bool(LATCH.match(instances[name][0])), booked[name]]
        totals[row] = [a + b for a, b in zip(totals.get(row, [0, 0, 0, 0.0]), counts)]
    ordered = sorted(totals.items(), key=lambda item: -item[1][3])
    ordered.append(("total", [sum(entry[k] for entry in totals.values()) for k in range(4)]))
    if abs(ordered[-1][1][3] - power) > 1e-6 * power:
        raise CheckError("the rows do not add up to the level's power")
    table = [[row, cells, flops] + [latch_count] * latches +
             [f"{mw:.3f}", f"{100 * mw / power:.1f}", f"{1e3 * mw / flops:.2f}" if flops and row != "total" else ""]
             for row, (cells, flops, latch_count, mw) in ordered]
    out.append(list_table("Power by unit", ["Unit", "Cells", "Registers"] + ["Latches"] * latches +
                          ["mW", "Share (%)", "uW per register"], table))

    # Clock gates
    table = []
    for gate in sorted(name for name in logic if ICG.match(instances[name][0])):
        if f"{gate}.ENA" not in activity or f"{gate}.GCLK" not in activity:
            raise CheckError(f"no activity at {gate}")
        table.append([gate, f"{activity[f'{gate}.ENA'][1]:.3f}", f"{activity[f'{gate}.GCLK'][0] * period * 5e-10:.3f}"]
                     + gate_fanout(gate, instances, booked, pins, loads, tree, clocks) + [f"{1e3 * booked[gate]:.2f}"])
    table.sort(key=lambda row: -float(row[5]))
    out.append("ENA duty is the share of the workload in which the enable is high, and GCLK edges are rising edges "
               "per cycle, both from the workload's activity. What a gate drives is counted through the clock "
               "buffers behind it.\n")
    out.append(list_table("Clock gates", ["Gate", "ENA duty", "GCLK edges per cycle", "Registers", "Macro clock pins",
                                          "Registers (mW)", "Clock buffers (mW)", "Gate (uW)"], table))

    # Registers loaded while their value is unused
    table = []
    for label, prefix, word, bits, flags in BANKS if level == "ems_slice" else []:
        words = find(logic, rf"{re.escape(prefix + word)}\[\d+\]\$")
        windows = find(logic, rf"{re.escape(prefix)}window\[\d+\]\$")
        for bank in range(8):
            names = [name for name in words if index(name) // bits == bank] + [
                name for name in windows if index(name) // 4 == bank]
            use = sum(output_activity(activity, find(logic, rf"{re.escape(prefix + flag)}\[{bank}\]\$")[0])[1]
                      for flag in flags)
            table.append(unused_row(f"{label}: word and window, bank {bank}", names, booked, activity, period, use,
                                    "used bit, duty"))
    if level == "ems_slice":
        texels = find(logic, r"u_filter\.tap_texel\[\d+\]\$")
        fraction = [output_activity(activity, name)[1] for name in find(logic, r"u_filter\.tap_frac\[\d+\]\$")]
        table.append(unused_row("filter: second-row texels, unused at row fraction 0",
                                [name for name in texels if index(name) >= len(texels) // 2], booked, activity,
                                period, 1.0 - math.prod(1.0 - duty for duty in fraction),
                                "fraction nonzero, bits taken as independent"))
    for name, slice_index in [(name, n) for name in ("pixels", "tiles", "misses") for n in range(4)
                              if level == "ems_top"]:
        counter = [register for register in find(logic, rf"u_counters\.{name}\[\d+\]\$")
                   if index(register) // 32 == slice_index]
        increments = output_activity(activity, find(logic, rf"u_counters\.{name}\[{32 * slice_index}\]\$")[0])[0]
        table.append(unused_row(f"counters: {name} of slice {slice_index}", counter, booked, activity, period,
                                increments * period * 1e-9, "toggles of bit 0"))
    out.append(list_table("Registers loaded while their value is unused", [
        "Group", "Registers", "Clock edges per cycle", "Uses per cycle", "Use from", "Unused loads (%)", "mW",
        "mW at stake"], table))

    # SRAM reads against reads of a new word
    table = []
    for sram in srams:
        if not read_energy or f"{sram}.rclk" not in activity:
            raise CheckError(f"no read energy or read clock activity for {sram}")
        reads = activity[f"{sram}.rclk"][0] * period * 5e-10
        changes = sum(activity[key][0] * period * 1e-9 for key in activity if key.startswith(f"{sram}.raddr_in["))
        repeats = max(0.0, reads - changes)
        table.append([sram, f"{reads:.3f}", f"{changes:.3f}", f"{repeats:.3f}", f"{read_energy:.3f}",
                      f"{reads * read_energy / period:.3f}", f"{repeats * read_energy / period:.3f}"])
    if table:
        out.append("A read of another word than the bank's last read needs at least one address bit to change "
                   "after that read, so the reads less the address bit changes bound the repeated reads from below.\n")
        out.append(list_table("SRAM reads", ["SRAM", "Reads per cycle", "Address bit changes per cycle",
                                             "Repeated reads per cycle, at least", "Energy per read (pJ)",
                                             "Read clock (mW)", "mW at stake, at least"], table))

    with open(arguments.output, "w") if arguments.output else sys.stdout as handle:
        handle.write("\n".join(out))
    progress(f"tables in {arguments.output or 'standard output'}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        progress(f"FAIL ({error})")
        sys.exit(1)
