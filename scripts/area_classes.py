#!/usr/bin/env python3
"""Standard-cell area by class at each stage of both levels.

A synthesized cell is followed by its instance name and counts at its synthesized master's area, with
the step to its scan twin as scan growth and any other change of master as upsizing. Cells that the
layout adds are classed by the names that the flow's steps give them.
"""

import argparse
import os
import re
import sys

from check_floorplan import read_lef_sizes
from checklib import CheckError

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam"}

# Names that the flow steps give their cells, in the order they are tried
NAMED_CLASSES = [
    ("spares", re.compile(r"^spare_g\d+_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d|clk_)")),
    ("scan growth", re.compile(r"^scan_enable_")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|fanout|max_cap|max_length|load_slew)\d+$")),
    ("repair gates and ties", re.compile(r"^remap\d+$")),
    ("other: port buffers", re.compile(r"^port_buffer_")),
]
CLASSES = ["logic from synthesis", "scan growth", "clock tree", "repair buffers", "repair gates and ties",
           "upsizing", "hold buffers", "spares"]
TOLERANCE = 0.1


def say(text):
    print(f"area_classes: {text}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path):
    """{instance: master} of a flat netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"netlist not found: {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, a flat netlist has one")

    cells = {}
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in KEYWORDS:
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*\(", words[1] + " " + words[2])
        if not match:
            raise CheckError(f"{path}: statement not understood: {' '.join(statement.split())[:100]}")
        name = match.group(1)[1:] if match.group(1).startswith("\\") else match.group(1)
        cells[name] = words[0]
    if not cells:
        raise CheckError(f"{path}: no cells")
    return cells


def read_def(path):
    """Die area in um2 and the components as (instance, master, source) in file order."""
    dbu = None
    die = None
    declared = None
    statements = []
    with open(path) as handle:
        for line in handle:
            if declared is not None:
                if line.startswith("END COMPONENTS"):
                    break
                statements.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
    if dbu is None or not die or declared is None:
        raise CheckError(f"{path}: no units, die area or components")

    # Take a two-point die as its box, more points as a polygon
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die_area = abs(x1 - x0) * abs(y1 - y0) / dbu ** 2
    else:
        die_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))) / 2 / dbu ** 2

    components = []
    for statement in "".join(statements).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: component not understood: {' '.join(statement.split())[:100]}")
        source = re.search(r"\+\s*SOURCE\s+(\w+)", statement)
        components.append((unescape(match.group(1)), match.group(2), source.group(1) if source else None))
    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components read, {declared} declared")
    return die_area, components


def area(sizes, master):
    if master not in sizes:
        raise CheckError(f"no LEF size of master {master}")
    width, height = sizes[master]
    return width * height


def scan_twin(master):
    match = PLAIN_FLOP.match(master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def pattern_of(name):
    return re.sub(r"\d+", "N", name)


def classify(cells, synthesized, sizes):
    """Area by class, taps, fill and macros of one stage; cells as (instance, master, source)."""
    found = {name: 0.0 for name in CLASSES}
    counts = {name: 0 for name in CLASSES}
    other = {}
    taps = fill = 0.0
    macros = {}

    # Key cells by instance name
    by_name = {name: (master, source) for name, master, source in cells}
    for name, (master, source) in by_name.items():
        size = area(sizes, master)
        if not KIT_CELL.search(master):
            count, total = macros.get(master, (0, 0.0))
            macros[master] = (count + 1, total + size)
            continue
        if FILL.match(master):
            fill += size
            continue
        if TAP.match(master):
            taps += size
            continue

        # Split a synthesized cell into its own area, the scan swap and the resize
        if name in synthesized:
            original = synthesized[name]
            base = area(sizes, original)
            found["logic from synthesis"] += base
            counts["logic from synthesis"] += 1
            twin = scan_twin(original)
            if twin and master.startswith("SDFH"):
                found["scan growth"] += area(sizes, twin) - base
                counts["scan growth"] += 1
                base = area(sizes, twin)
                original = twin
            if master != original:
                found["upsizing"] += size - base
                counts["upsizing"] += 1
            continue

        # Class a cell that the layout added by its name, or a repair's tie copy by its master
        kind = next((label for label, pattern in NAMED_CLASSES if pattern.search(name)), None)
        if kind is None and TIE.match(master) and source == "TIMING":
            kind = "repair gates and ties"
        if kind is None:
            kind = f"other: {pattern_of(name)} ({master})"
        if kind.startswith("other"):
            count, total = other.get(kind, (0, 0.0))
            other[kind] = (count + 1, total + size)
        else:
            found[kind] += size
            counts[kind] += 1

    # Hold the classes to the standard cells of the stage
    standard = sum(area(sizes, master) for _, master, _ in cells
                   if KIT_CELL.search(master) and not FILL.match(master))
    classed = sum(found.values()) + sum(total for _, total in other.values()) + taps
    return {"classes": found, "counts": counts, "other": other, "taps": taps, "fill": fill,
            "macros": macros, "standard": standard, "classed": classed}


def report_counts(result):
    counts = [f"{count} {name}" for name, count in result["counts"].items() if count]
    counts += [f"{count} {kind}" for kind, (count, _) in sorted(result["other"].items())]
    print(f"    cells: {', '.join(counts)}", flush=True)


def read_stages(level, netlist, stages, sizes):
    """Columns of one level: the synthesized netlist, then each stage DEF that exists."""
    synthesized = read_netlist(netlist)
    result = classify([(name, master, None) for name, master in synthesized.items()], synthesized, sizes)
    say(f"{level}: synthesis {len(synthesized)} cells from {netlist}")
    report_counts(result)
    columns = [("synthesis", os.path.basename(netlist), None, result)]
    missing = []
    for spec in stages:
        name, _, path = spec.partition("=")
        if not name or not path:
            raise CheckError(f"bad stage {spec!r}, expected NAME=DEF")
        if not os.path.isfile(path):
            say(f"{level}: {name} not run, no {path}")
            missing.append(f"{name} ({path})")
            continue
        die_area, cells = read_def(path)
        result = classify(cells, synthesized, sizes)
        say(f"{level}: {name} {len(cells)} components from {path}, {result['standard']:.1f} um2 of standard cells")
        report_counts(result)
        columns.append((name, os.path.basename(path), die_area, result))
    return columns, missing


def check_sums(level, columns):
    faults = []
    for name, _, _, result in columns:
        gap = result["classed"] - result["standard"]
        passed = abs(gap) <= TOLERANCE
        print(f"  {'pass' if passed else 'FAIL'}  {level} {name}: classes {result['classed']:.1f} um2, "
              f"standard cells {result['standard']:.1f} um2 (gap {gap:+.2f})", flush=True)
        if not passed:
            faults.append(f"{level} {name}")
    return faults


def share(value, base):
    if abs(value) < 0.05:
        return "-"
    return f"{value:,.1f} ({100.0 * value / base:.2f}%)" if base else f"{value:,.1f}"


def level_table(level, columns, missing):
    """Section of the document for one level."""
    cell_areas = [result["standard"] - result["taps"] for _, _, _, result in columns]
    rows = []
    for name in CLASSES:
        rows.append((name, [share(result["classes"][name], base) for (_, _, _, result), base in
                            zip(columns, cell_areas)]))
    others = sorted({kind for _, _, _, result in columns for kind in result["other"]})
    for kind in others:
        rows.append((kind, [share(result["other"].get(kind, (0, 0.0))[1], base) for (_, _, _, result), base in
                            zip(columns, cell_areas)]))
    rows.append(("**standard cells**", [f"**{base:,.1f}**" for base in cell_areas]))
    rows.append(("taps and end caps", [share(result["taps"], base) for (_, _, _, result), base in
                                       zip(columns, cell_areas)]))
    rows.append(("**standard cells with taps**", [f"**{result['standard']:,.1f}**" for _, _, _, result in columns]))
    masters = sorted({master for _, _, _, result in columns for master in result["macros"]})
    for master in masters:
        count = max(result["macros"].get(master, (0, 0.0))[0] for _, _, _, result in columns)
        rows.append((f"macros: {count} {master}",
                     [f"{result['macros'].get(master, (0, 0.0))[1]:,.1f}" for _, _, _, result in columns]))
    rows.append(("fill and decaps, not counted", [share(result["fill"], 0) for _, _, _, result in columns]))
    rows.append(("die", [f"{die:,.1f}" if die else "-" for _, _, die, _ in columns]))
    utilization = []
    for _, _, die, result in columns:
        used = result["standard"] + sum(total for _, total in result["macros"].values())
        utilization.append(f"{100.0 * used / die:.2f}%" if die else "-")
    rows.append(("utilization", utilization))

    lines = [level, "-" * len(level), "", ".. list-table::", "   :header-rows: 1", "", "   * - Class (um2)"]
    lines += [f"     - {name}" for name, _, _, _ in columns]
    for label, values in rows:
        lines.append(f"   * - {label}")
        lines += [f"     - {value}" for value in values]
    lines += ["", "Read from " + ", ".join(f"{source} ({name})" for name, source, _, _ in columns) + "."]
    if missing:
        lines.append("Not run yet: " + ", ".join(missing) + ".")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--title", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, SRAM and slice LEF files")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-stage", action="append", default=[], help="NAME=DEF, in flow order")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-stage", action="append", default=[], help="NAME=DEF, in flow order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in args.lef:
            if not os.path.isfile(path):
                raise CheckError(f"LEF not found: {path}")
        sizes = read_lef_sizes(args.lef)
        say(f"{len(sizes)} sizes from {len(args.lef)} LEF files")
        levels = [("ems_slice", *read_stages("ems_slice", args.slice_netlist, args.slice_stage, sizes)),
                  ("ems_top", *read_stages("ems_top", args.top_netlist, args.top_stage, sizes))]
    except CheckError as error:
        say(f"FAIL (cannot run: {error})")
        sys.exit(1)

    # Stop on any stage whose classes miss its standard cells
    say(f"classes against standard cells, within {TOLERANCE} um2")
    faults = []
    for level, columns, _ in levels:
        faults += check_sums(level, columns)
    if faults:
        say(f"FAIL (classes do not add up in {', '.join(faults)})")
        sys.exit(1)

    lines = [args.title, "=" * len(args.title), "",
             "Generated by scripts/area_classes.py from the synthesized netlists and the stage DEFs. Each entry",
             "is in um2 with its share of the stage's standard cells, which leave out taps, end caps, fill and",
             "macros, as the hold-buffer limit does. A synthesized cell counts at its synthesized master's area",
             "for as long as it stays. The step from a plain flop to its scan twin is scan growth, as is the",
             "scan enable tree, and any other change of a synthesized cell's master is upsizing. Repair buffers",
             "and gates are the cells that placement, timing and design repair add, with the tie cells that",
             "repair copies for each load. Utilization takes the standard cells with taps and the macros over",
             "the die.", ""]
    for level, columns, missing in levels:
        lines += level_table(level, columns, missing)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
