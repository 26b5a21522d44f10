#!/usr/bin/env python3
"""Table of endpoints by path class, from path summaries of the layout's timer.

Each input is a path summary written by the layout flow (STAGE.paths.rpt) or by the flat
timing check (RESULT.setup.paths.rpt, RESULT.hold.paths.rpt): sections headed '# setup CORNER'
or '# hold CORNER', then one line per endpoint with its worst path's startpoint, endpoint and
slack. Every endpoint line must parse and every endpoint must fall in a class, else the script
fails.

Usage: path_classes.py --title TITLE --column NAME=LEVEL:FILE[+FILE] [--column ...] --out TABLE.rst
A column is one stage of one level, or the flat design, and its name heads the column. The flat
design takes its setup and its hold summary joined by a plus sign.
"""

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+(?:\.\d+)?)\s*$")
SECTION = re.compile(r"^# (setup|hold) (\S+)$")
SLICE_PREFIX = re.compile(r"^u_slice(\d)/")
CORNERS = {"setup": ("slow", "loaded"), "hold": ("fast", "loaded")}
SCAN_PORT = re.compile(r"^scan_(in|out)\[\d+\]$")

# Classes in the order of the table, each with a test on (startpoint, endpoint) inside a slice
SLICE_CLASSES = [
    ("SRAM read", lambda s, e: s.startswith("u_line_buffer.u_bank_")),
    ("read gate enable", lambda s, e: e.startswith("u_line_buffer.u_gate_read")),
    ("angle fold and seed, y-gain sum", lambda s, e: s.startswith("u_angle.fold_") or e.startswith("u_angle.fold_")),
]
STAGES = 8
for chain in ("lon", "lat"):
    for stage in range(STAGES):
        SLICE_CLASSES.append((f"angle {chain} stage {stage}",
                              (lambda prefix: lambda s, e: e.startswith(prefix))(f"u_angle.g_{chain}[{stage}].")))
SLICE_CLASSES += [
    ("angle scale multiplier", lambda s, e: re.match(r"u_angle\.(product|scale)_", e) is not None),
    ("angle, other", lambda s, e: e.startswith("u_angle.")),
    ("footprint", lambda s, e: e.startswith("u_footprint.")),
    ("weights", lambda s, e: e.startswith("u_weights.")),
    ("address", lambda s, e: e.startswith("u_address.")),
    ("line buffer, other", lambda s, e: e.startswith("u_line_buffer.")),
    ("filter", lambda s, e: e.startswith("u_filter.")),
    ("slice, other", lambda s, e: True),
]
SPINE_CLASSES = [
    ("eye merge", lambda s, e: e.startswith("u_eye")),
    ("spine stations", lambda s, e: re.match(r"g_\w+\[\d+\]\.u_(port|station)", e) is not None),
    ("fill path", lambda s, e: e.startswith("u_fill.")),
    ("registers, counters, configuration", lambda s, e: re.match(r"u_(registers|counters|config)\.", e) is not None),
    ("spine, other", lambda s, e: True),
]
PORT_CLASSES = ["core scan ports (func)", "slice ports", "top ports"]
ORDER = PORT_CLASSES[:2] + [name for name, _ in SLICE_CLASSES] + [name for name, _ in SPINE_CLASSES] + PORT_CLASSES[2:]


def owner(pin):
    """The instance that holds a pin, or None for a port of the level."""
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(start, end, level):
    """Path class of one endpoint's worst path; level is 'slice' for the slice alone."""
    start_inst, end_inst = owner(start), owner(end)
    if level == "slice":
        if start_inst is None or end_inst is None:
            return "slice ports"
        return next(name for name, test in SLICE_CLASSES if test(start_inst, end_inst))
    if start_inst is None and SCAN_PORT.match(start) or end_inst is None and SCAN_PORT.match(end):
        return "core scan ports (func)"
    if start_inst is None or end_inst is None:
        return "top ports"
    start_slice = SLICE_PREFIX.match(start_inst)
    end_slice = SLICE_PREFIX.match(end_inst)
    # A slice pin of the top's own layout is an instance u_sliceN with no path below it
    start_inside = start_slice is not None and "/" in start_inst
    end_inside = end_slice is not None and "/" in end_inst
    if start_slice and end_slice and start_inside and end_inside and start_slice.group(1) == end_slice.group(1):
        return classify(SLICE_PREFIX.sub("", start), SLICE_PREFIX.sub("", end), "slice")
    if start_slice or end_slice or re.match(r"^u_slice\d$", start_inst) or re.match(r"^u_slice\d$", end_inst):
        return "slice ports"
    return next(name for name, test in SPINE_CLASSES if test(start_inst, end_inst))


def read_summary(path, level):
    """Per check: class -> list of slacks."""
    found = {"setup": {}, "hold": {}}
    check = None
    seen = {"setup": False, "hold": False}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            section = SECTION.match(line)
            if section:
                # Setup counts at the slow corner, hold at the fast one
                check, corner = section.groups()
                if corner not in CORNERS[check]:
                    check = "skip"
                    continue
                seen[check] = True
                continue
            if check == "skip":
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith("Startpoint") or set(stripped) <= {"-"}:
                continue
            match = LINE.match(stripped)
            if not match or check not in ("setup", "hold"):
                sys.exit(f"path_classes: {path}:{number}: line not understood: {stripped[:120]}")
            start, _, end, _, slack = match.groups()
            found[check].setdefault(classify(start, end, level), []).append(float(slack))
    if not seen["setup"] and not seen["hold"]:
        sys.exit(f"path_classes: {path}: no setup or hold section")
    return found, seen["hold"]


def cell(slacks):
    if not slacks:
        return "-"
    failing = sum(1 for slack in slacks if slack < 0)
    return f"{min(slacks):+.1f} ({failing} of {len(slacks)})"


BINS = [(-1e9, -100), (-100, -50), (-50, -25), (-25, 0), (0, 10), (10, 25), (25, 50), (50, 100), (100, 1e9)]


def bin_label(low, high):
    if low < -1e8:
        return f"below {high}"
    if high > 1e8:
        return f"{low} and above"
    return f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--title", required=True)
    parser.add_argument("--column", action="append", required=True,
                        help="NAME=LEVEL:FILE[+FILE], LEVEL being slice, top or flat")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = []
    for spec in args.column:
        name, _, rest = spec.partition("=")
        level, _, path = rest.partition(":")
        if not name or level not in ("slice", "top", "flat") or not path:
            sys.exit(f"path_classes: bad column {spec!r}")
        found = {"setup": {}, "hold": {}}
        has_hold = False
        for part in path.split("+"):
            part_found, part_hold = read_summary(part, level)
            has_hold = has_hold or part_hold
            for check in found:
                for class_name, slacks in part_found[check].items():
                    found[check].setdefault(class_name, []).extend(slacks)
        columns.append((name, found, has_hold))

    lines = [args.title, "=" * len(args.title), "",
             "Generated by scripts/path_classes.py from the layout's path summaries. Each cell is the",
             "worst slack in ps of the class's endpoints, with the count of negative endpoints among all",
             "endpoints of the class. Setup at SS; hold at FF where the column has it. A class is",
             "that of the endpoint's worst path: for angle stages, the endpoint's stage; for the SRAM read,",
             "a path from an SRAM; for slice ports, a path from or to a port of the slice.", ""]
    for check in ("setup", "hold"):
        used = [(name, found) for name, found, has_hold in columns if check == "setup" or has_hold]
        if not used:
            continue
        classes = [c for c in ORDER if any(found[check].get(c) for _, found in used)]
        lines += [f"{check.capitalize()}", "-" * len(check), "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - Class"]
        lines += [f"     - {name}" for name, _ in used]
        for class_name in classes:
            lines.append(f"   * - {class_name}")
            lines += [f"     - {cell(found[check].get(class_name, []))}" for _, found in used]
        lines.append(f"   * - all")
        lines += [f"     - {cell([s for v in found[check].values() for s in v])}" for _, found in used]
        lines.append("")
    lines += ["Setup slack histogram", "---------------------", "", "Endpoints by setup slack in ps.", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Slack"]
    lines += [f"     - {name}" for name, _, _ in columns]
    for low, high in BINS:
        lines.append(f"   * - {bin_label(low, high)}")
        for _, found, _ in columns:
            slacks = [s for v in found["setup"].values() for s in v]
            lines.append(f"     - {sum(1 for s in slacks if low <= s < high)}")
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"path_classes: wrote {args.out}")


if __name__ == "__main__":
    main()
