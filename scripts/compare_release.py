#!/usr/bin/env python3
"""Compares one release's hand-off views with an earlier release's, where an integrator relies on them."""

import argparse
import collections
import os
import re
import sys

failures = []


def check(ok, message):
    print(f"release views: {'pass' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)


def read(path):
    if not os.path.isfile(path):
        print(f"release views: FAIL no file {path}")
        sys.exit(1)
    with open(path) as handle:
        return handle.read()


def lef_parts(path):
    """Returns the macro's size and each pin's direction, use, layers and shapes."""
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        print(f"release views: FAIL no SIZE in {path}")
        sys.exit(1)
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        pins[name] = " ".join(body.split())
    if not pins:
        print(f"release views: FAIL no PIN in {path}")
        sys.exit(1)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    return (size.group(1), size.group(2)), pins, " ".join(obstruction.group(1).split()) if obstruction else ""


def compare_lef(level, new_path, old_path, with_obstruction):
    new_size, new_pins, new_obstruction = lef_parts(new_path)
    old_size, old_pins, old_obstruction = lef_parts(old_path)
    check(new_size == old_size, f"{level} outline {new_size[0]} x {new_size[1]} um, release before "
                                f"{old_size[0]} x {old_size[1]} um")
    moved = sorted(name for name in set(new_pins) | set(old_pins) if new_pins.get(name) != old_pins.get(name))
    check(not moved, f"{level} pins: {len(new_pins)} here, {len(old_pins)} before, {len(moved)} differ"
                     + (f" ({', '.join(moved[:5])})" if moved else ""))
    if with_obstruction:
        check(new_obstruction == old_obstruction, f"{level} obstructions equal")


def budgets(path):
    """Returns the clocks and port delays of a constraint file, without the reference pins."""
    lines = collections.Counter()
    for line in read(path).splitlines():
        line = line.strip()
        if line.startswith(("create_clock", "set_clock_uncertainty")):
            lines[line] += 1
        elif line.startswith(("set_input_delay", "set_output_delay")):
            lines[re.sub(r"-reference_pin \[get_pins \{[^}]*\}\] ", "", line)] += 1
    if not lines:
        print(f"release views: FAIL no clock or port delay in {path}")
        sys.exit(1)
    return lines


def latency(path):
    values = {}
    for line in read(path).splitlines():
        if line.startswith("#") or not line.strip() or line.split()[0] == "clock":
            continue
        fields = line.split()
        if len(fields) != 2:
            print(f"release views: FAIL cannot read '{line}' in {path}")
            sys.exit(1)
        values[fields[0]] = float(fields[1])
    if not values:
        print(f"release views: FAIL no latency in {path}")
        sys.exit(1)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="this release's hand-off folder")
    parser.add_argument("--reference", required=True, help="the earlier release's hand-off folder")
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    args = parser.parse_args()

    # Outlines and pins
    compare_lef("ems_slice", f"{args.views}/ems_slice/ems_slice.lef", f"{args.reference}/ems_slice/ems_slice.lef", True)
    compare_lef("ems_top", f"{args.views}/ems_top/ems_top.lef", f"{args.reference}/ems_top/ems_top.lef", False)

    # Port budgets of every mode and corner
    for level in ("ems_top", "ems_slice"):
        for corner in ("ss", "tt", "ff"):
            for mode in ("func", "shift"):
                name = f"{level}/{level}_{corner}.{mode}.sdc"
                new, old = budgets(f"{args.views}/{name}"), budgets(f"{args.reference}/{name}")
                differ = sorted((new - old) + (old - new))
                check(not differ, f"{name}: {sum(new.values())} clock and port lines, {len(differ)} differ"
                                  + (f" ({differ[0]})" if differ else ""))

    # Clock latency at the slow and fast corners
    for level in ("ems_top", "ems_slice"):
        for corner in ("ss", "ff"):
            name = f"{level}/{level}_{corner}_latency.txt"
            new, old = latency(f"{args.views}/{name}"), latency(f"{args.reference}/{name}")
            for clock in sorted(set(new) | set(old)):
                if clock not in new or clock not in old:
                    check(False, f"{name}: clock {clock} is in one release only")
                    continue
                shift = new[clock] - old[clock]
                check(abs(shift) <= args.tolerance_ps, f"{name}: {clock} {new[clock]:.1f} ps, before "
                      f"{old[clock]:.1f} ps, moved {shift:+.1f} ps (at most {args.tolerance_ps:.0f})")

    if failures:
        print(f"release views: FAIL {len(failures)} differences")
        sys.exit(1)
    print("release views: every item equals the earlier release's, or lies within the tolerance")


if __name__ == "__main__":
    main()
